read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

# PORTS AND CELLS LEFT OUT
# The ports named in NETLIST_DROP_PORTS go, with their nets kept inside, and so do the taps, which have no logic.
foreach bterm [$block getBTerms] {
  foreach pattern $::env(NETLIST_DROP_PORTS) {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
      break
    }
  }
}
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(NETLIST_FILE)
