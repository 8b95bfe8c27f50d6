# Grebe stage export

read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
write_verilog -remove_cells {TAPCELL*} $::env(STAGE_NETLIST)

# Write a copy without the scan outputs for the equivalence check against the RTL
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
set netlist [file rootname $::env(STAGE_NETLIST)]_noscan.v
write_verilog -remove_cells {TAPCELL*} $netlist
puts "export: $::env(STAGE_DEF), $::env(STAGE_NETLIST) and $netlist without $removed scan outputs"
