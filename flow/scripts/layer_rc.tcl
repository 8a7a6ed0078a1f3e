# The platform's layer values rate Metal5 at half of what extraction gives on this block. A fit of the 18,604
# routed nets over 50 um at the first routing gave 0.148, 0.161, 0.156 and 0.181 fF/um on Metal2 to Metal5, so
# every estimate from placement on uses those values, with the platform's resistances. With the platform's
# Metal5 value, global routing read a 1.7 mm net at half its extracted 0.45 pF and left it on a small gate
# (second release run).
foreach {layer resistance capacitance} {
  Metal2 2.53519e-03 1.48e-4
  Metal3 1.54329e-03 1.61e-4
  Metal4 6.31424e-04 1.56e-4
  Metal5 6.84051e-04 1.81e-4
} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
