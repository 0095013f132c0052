# -----------------------------------------------------------------------------
# final_layers.tcl  Sheet resistance of the upper straps
# -----------------------------------------------------------------------------

# The platform's LEF gives M8 and M9 no resistance, and the drop analysis
# stops on a layer without one. The values are the extraction rules', in
# ohm per square.
set tech [[ord::get_db] getTech]
foreach {name resistance} {M8 8.4e-3 M9 8.9e-3} {
  [$tech findLayer $name] setResistance $resistance
}
