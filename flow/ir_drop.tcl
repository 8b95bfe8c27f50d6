# Grebe static IR drop at the feed points

# Load the typical corner, the layout and the constraints
foreach lib $::env(TYPICAL_LIBS) {
    read_liberty $lib
}
read_db $::env(IR_ODB)
read_sdc $::env(IR_SDC)
source $::env(LAYER_RC)
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
    read_spef $::env(IR_SPEF)
} else {
    estimate_parasitics -placement
}

# Count each SRAM at its fixed power
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(SRAM_POWER_MW) / 1000.0}]
    }
}
report_power

# Place the feed points on every M9 strap, one every pitch along it from
# the first one above the south edge of the core
set core [$block getCoreArea]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set supply $::env(IR_SUPPLY)
set report [open $::env(IR_REPORT) w]
foreach {net_name volts} [list VDD $supply VSS 0.0] {
    set net [$block findNet $net_name]
    set sources [file rootname $::env(IR_REPORT)]_$net_name.vsrc
    set out [open $sources w]
    set count 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
                continue
            }
            set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
            set width [expr {double([$wire xMax] - [$wire xMin]) / $dbu}]
            for {set y [expr {$core_y0 + $::env(FEED_FIRST_UM)}]} {$y <= $core_y1} {set y [expr {$y + $::env(FEED_PITCH_UM)}]} {
                puts $out [format "%.3f, %.3f, %.3f, %.3f" $x $y $width $volts]
                incr count
            }
        }
    }
    close $out
    if {!$count} {
        error "ir drop: no M9 strap on $net_name"
    }

    # Solve the net and find its worst pin
    set_pdnsim_net_voltage -net $net_name -voltage $volts
    set voltages [file rootname $::env(IR_REPORT)]_$net_name.csv
    analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages
    set input [open $voltages]
    gets $input
    set worst 0.0
    set worst_at {}
    while {[gets $input line] >= 0} {
        set fields [split $line ,]
        set drop [expr {abs([lindex $fields end] - $volts)}]
        if {$drop > $worst} {
            set worst $drop
            set worst_at [lrange $fields end-3 end-1]
        }
    }
    close $input
    set line [format "%s: %d feed points, worst drop %.2f mV (%.2f%% of %.2f V) at %s um" \
        $net_name $count [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $supply [join $worst_at " "]]
    puts $report $line
    puts "ir drop: $line"
}
close $report
