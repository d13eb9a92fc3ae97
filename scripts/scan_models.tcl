yosys -import

# Functional views of every cell come from the typical libraries of each threshold flavour. The clock gate's
# liberty has no function, so it is left out here and modelled in sim/
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {LVT RVT SLVT} {
    set files [glob -nocomplain $libraries/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]
    if {[llength $files] != 1} {
      error "expected one $group $flavour typical library, found [llength $files]"
    }
    read_liberty -ignore_miss_func [lindex $files 0]
  }
}

write_verilog -noattr $::env(MODELS)
