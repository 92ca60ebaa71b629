set mode $::env(VIEW_MODE)
set out $::env(VIEW_OUT)
set ::clock_tree_built 1

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(VIEW_DB)
set block [ord::get_db_block]

# LAYOUT VIEWS
# They don't depend on the mode and are written in the functional session only.
if {$mode eq "func"} {
  # ABSTRACT
  # TopMetal2 belongs to the chip, but the floorplan blocks it over the notch, and with that obstruction the abstract
  # would block TopMetal2 over the whole outline. It is dropped here, in this session only. write_abstract_lef blocks
  # Metal1 to TopMetal1 over the bounding box; flow/abstract_l.py cuts each obstruction to the L and adds the L as the
  # macro's OVERLAP shape, so the notch is free on every layer. The supply pins stay on TopMetal1.
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set notch ""
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set notch [$blockage getBBox]
    }
  }
  if {$notch eq ""} {
    utl::error FLW 701 "No notch blockage in $::env(VIEW_DB)."
  }
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal2"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef -bloat_occupied_layers $out/work/forssa_cce_box.lef
  puts [exec python3 flow/abstract_l.py $out/work/forssa_cce_box.lef $out/forssa_cce.lef \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}] \
    [expr {[$notch xMin] / double($dbu)}] [expr {[$notch yMin] / double($dbu)}]]

  # PHYSICAL-ONLY MASTERS
  # Fill, decap, tap, end cap and antenna masters without a signal output.
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}
          && ![string match ENDCAP* [$master getType]]} continue
      set outputs 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] in {OUTPUT INOUT}} {
          incr outputs
        }
      }
      if {$outputs == 0} {
        lappend physical_only [$master getName]
      }
    }
  }
  puts "Physical-only masters: [lsort $physical_only]"

  # NETLISTS
  write_verilog -remove_cells $physical_only $out/forssa_cce.v
  write_verilog -include_pwr_gnd $out/forssa_cce_physical.v

  # TYPICAL PARASITICS
  # The flow's SPEF scale the platform's rules by 12% for the slow and the fast corner. The typical SPEF takes the
  # rules as they are.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/forssa_cce_typ.spef
}

# CONSTRAINTS
# Resolved on the extracted layout with both corners loaded, as in the final timing, so that the port budgets refer
# to the same register.
read_spef -corner slow $::env(VIEW_SLOW_SPEF)
read_spef -corner fast $::env(VIEW_FAST_SPEF)
read_sdc $::env(VIEW_MODE_SDC)
write_sdc -no_timestamp $out/forssa_cce_$mode.sdc
