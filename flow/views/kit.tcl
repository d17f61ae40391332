set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

proc read_kit_lef {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_128x64.lef
  read_lef $platform/lef/fakeram_256x128.lef
}

# cell and SRAM libraries of one corner, into the named analysis corner when given
proc read_kit_liberty {corner {analysis ""}} {
  global platform
  set options [expr {$analysis eq "" ? {} : [list -corner $analysis]}]
  set kit $platform/lib/NLDM
  foreach flavour {L R SL} {
    read_liberty {*}$options $kit/asap7sc7p5t_AO_${flavour}VT_${corner}_nldm_211120.lib.gz
    read_liberty {*}$options $kit/asap7sc7p5t_INVBUF_${flavour}VT_${corner}_nldm_220122.lib.gz
    read_liberty {*}$options $kit/asap7sc7p5t_OA_${flavour}VT_${corner}_nldm_211120.lib.gz
    read_liberty {*}$options $kit/asap7sc7p5t_SIMPLE_${flavour}VT_${corner}_nldm_211120.lib.gz
    read_liberty {*}$options $kit/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
  }
  read_liberty {*}$options $kit/fakeram7_128x64.lib
  read_liberty {*}$options $kit/fakeram_256x128.lib
}
