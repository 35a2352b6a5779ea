# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the supply pins that the top's M7 lands on.
# The thin rails carry most of the drop, so the M5 straps stand 2.7 um apart: at 5.4 um the clock buffers'
# rails dropped 2.9 mV, against the partition's share of 2.1 mV.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM supply pins are horizontal M4 bars over the whole macro. Denser M5 straps cross them and reach the M6 straps above.
# The register file is only 8.36 um wide and draws its whole current over few columns of vias, so its straps
# stand 0.54 um apart: at 1.08 um it dropped 2.1 mV, just over the partition's share. Wider straps would do it
# too, but their two-cut V4 arrays leave M4 shapes of an even multiple of the minimum width (rule M4.W.3).
set sram_masters {}
set regfile_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isBlock] || [lsearch -exact [concat $sram_masters $regfile_masters] $name] >= 0} continue
  if {[string match *regfile* $name]} {
    lappend regfile_masters $name
  } else {
    lappend sram_masters $name
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

define_pdn_grid -name regfile -voltage_domains CORE -macro -cells $regfile_masters -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.5
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
