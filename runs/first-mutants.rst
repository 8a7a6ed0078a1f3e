=================
First mutant run
=================

``signoff run signoff/weipa_demod.toml --only mutants`` on commit 4c39424 took
233 s.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 233 s
           fail all: 56.667 % (at least 85), 17 of 30 caught

Survivors include a register of the transform engine and one of the
channelizer that keep their value through reset, the bank selection of a
4,096-point job next to smaller ones, the slot overflow counter, the commit
target register and the reply-against-symbol arbitration of the outbound
link. The bench is being extended for them; the design is not changed to
remove a mutant.
