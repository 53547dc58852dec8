# ----------------------------------------------------------------------------
# image.tcl
# Picture of a placed or routed layout
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(DEF)

# The grid would hide the cells, so its wires and pins leave this
# session's copy.
foreach net {VDD VSS} {
  set supply [[ord::get_db_block] findNet $net]
  foreach swire [$supply getSWires] { odb::dbSWire_destroy $swire }
  foreach bterm [$supply getBTerms] {
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  }
}
save_image -width 1600 $::env(IMAGE)
