source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
source [file join [file dirname [info script]] eco_logic.tcl]

# netlists
interp recursionlimit {} 100000
expr {srand(1)}
eco::read_netlist eco $::env(ECO_NETLIST)
eco::read_block block [ord::get_db_block]
eco::index_other block

# registers whose next state changed
# Synthesis of the two revisions differs in many places that the patch does not touch, and random patterns
# miss rare differences such as a register read at one address, so the list of changed registers comes
# from the equivalence check of the two synthesized netlists.
set registers [eco::read_points $::env(ECO_POINTS)]
eco::read_cones $::env(ECO_CONES) $registers
foreach cell [array names eco::eco::master] {
  if {[dict get [eco::master_info $eco::eco::master($cell)] kind] eq "cut" && ![info exists eco::block::object($cell)]} {
    utl::error FLW 203 "$cell is new in the ECO netlist, and new registers are not placed by this step"
  }
}
utl::info FLW 204 "[llength $registers] registers change their next state"

# patch for synthesis
# A patch asked for as gated clears or sets its registers under a shared choice where it can.
set gated [info exists ::env(ECO_GATED_PATCH)]
foreach line [eco::write_patch $::env(RESULTS_DIR)/eco_patch.v $registers $gated] {
  utl::info FLW 208 $line
}
