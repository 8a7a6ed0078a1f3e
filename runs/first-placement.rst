===============
First placement
===============

Run ``make place`` at commit 02fa0f1 with 8 threads: floorplan 7 s, power grid
10 s, global placement and legalisation 205 s, placement with timing repair
55 s.

The outline follows from the synthesized cell area at 53% utilisation and
1.5:1:

.. code-block:: text

   cell area         1206364 um2
   macro area        2112454 um2
   core            2043.36 x  3065.58 um
   die             2063.52 x  3088.26 um
   utilisation          53.0 %
   channelizer band   695.29 um, north band   496.63 um

After repair (6,482 buffers) the design holds 92,732 cells at 54%.

.. code-block:: text

   core_clk     worst slack    0.454 ns  TNS      0.000 ns
   fabric_clk   worst slack    8.767 ns  TNS      0.000 ns

The worst core_clk path is the squaring in the peak unit, 31 levels from
``capture_data[63]`` to ``square_terms[111]``, arriving at 9.01 ns against
9.46 ns required. Three placements of the same netlist gave +0.16, +0.68 and
+0.45 ns, so the margin is thin and the squaring should get a pipeline stage
before the clock tree adds skew. The end of that path in the report:

.. code-block:: text

     1    0.089    1.200    1.036    7.110 ^ _131559_/Y (sg13g2_nor4_2)
     2    0.012    0.081    0.445    7.555 ^ place13483/X (sg13g2_buf_8)
     ...
     1    0.089    0.085    0.215    8.966 ^ place13215/X (sg13g2_buf_8)
                   0.118    0.044    9.011 ^ u_peak_unit.square_terms[111]$_DFFE_PN0P_/D (sg13g2_dfrbpq_1)
                           -0.300    9.700   clock uncertainty
                           -0.236    9.464   library setup time
                                     0.454   slack (MET)

Hold at the fast corner is -0.29 ns into the
working-bank data pins, to be repaired after the clock tree.

The power grid generator stopped at first with PDN-0179 ("Unable to repair
all channels"). Metal5 core straps of 1.2 um midway between rails, TopMetal1
straps in close pairs at a 50.4 um pitch, and rows cut inside the 20 um macro
halos and where a row segment is shorter than 60 um cleared it.

The floorplan check passed: utilisation, halos, pin sides, both clock ports
within 30 um of the north-east corner, macro orientations R0 and MX, and
routing layers Metal1 to Metal5. Early sign-off on the placed database passed
lock, sdc, constrained and exceptions.

.. image:: weipa_demod_place.png
   :width: 300
