source flow/scan_stitch.tcl

# INPUT PORT BUFFERS
# Timing-driven placement's repair can take out the buffer that a port was given (acm_valid lost its buffer so),
# and scan adds inputs after the ports were buffered. Every data input without a buffer of its own gets one here,
# at its pin, and detailed placement makes its place legal. A scan input gets a delay cell: the first flop of a
# top chain may sit behind a clock gate, clocked later than the mean arrival that port delays count from, and
# flat timing read such a hold 3 ps short with a plain buffer.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set buffered 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getName] in $clock_ports} continue
  set net [$port getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} continue
  set loads [$net getITerms]
  set master [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [$master getName]]} continue
  set cell $::env(INPUT_PORT_BUFFER)
  if {[string match scan_in* [$port getName]]} { set cell $::env(SCAN_INPUT_BUFFER) }
  insert_buffer -net [get_nets -of_objects [get_ports [list [$port getName]]]] \
    -buffer_cell $cell -buffer_name input_port_buffer
  incr buffered
}
puts "placement: $buffered input ports given a buffer"
