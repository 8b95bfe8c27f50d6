# Grebe change of function on metal alone

# Load the frozen base with its libraries and the functional constraints
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT)
source $::env(LAYER_RC)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set block [ord::get_db_block]

# Find cells and nets by their plain names, as the patch gives them
foreach inst [$block getInsts] {
    set ::cell_by_name([string map {\\ {}} [$inst getName]]) $inst
}
foreach net [$block getNets] {
    set ::net_by_name([string map {\\ {}} [$net getName]]) $net
}
set cells_before [llength [$block getInsts]]
set places_before {}
foreach inst [$block getInsts] {
    lappend places_before [list [$inst getName] [$inst getMaster] {*}[$inst getLocation]]
}

proc timing_line {label} {
    puts [format "function eco: %s setup %.1f ps, hold %.1f ps" $label [worst_slack -max] [worst_slack -min]]
}
read_spef -corner slow $::env(ECO_INPUT_SPEF)
read_spef -corner fast $::env(ECO_INPUT_SPEF)
timing_line "before, extracted,"

# Apply the patch: new nets, then each pin taken off its net and put on
# another. Every net that loses or gains a pin is routed again.
global_route -start_incremental
set touched [dict create]
set connections 0
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        net {
            set name [lindex $fields 1]
            if {[info exists ::net_by_name($name)]} {
                error "function eco: net $name exists already"
            }
            set ::net_by_name($name) [odb::dbNet_create $block [string map {[ \\[ ] \\]} $name]]
        }
        connect {
            lassign $fields - cell pin net_name
            if {![info exists ::cell_by_name($cell)]} {
                error "function eco: no cell $cell"
            }
            if {![info exists ::net_by_name($net_name)]} {
                error "function eco: no net $net_name"
            }
            set iterm [$::cell_by_name($cell) findITerm $pin]
            if {$iterm eq "NULL"} {
                error "function eco: $cell has no pin $pin"
            }
            # Spare gates and tie nets are dont_touch: lift it for the edit alone
            set inst $::cell_by_name($cell)
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                dict set touched [$old getName] $old
                set old_held [$old isDoNotTouch]
                $old setDoNotTouch 0
                $iterm disconnect
                $old setDoNotTouch $old_held
            }
            $iterm connect $::net_by_name($net_name)
            $inst setDoNotTouch $held
            dict set touched $net_name $::net_by_name($net_name)
            incr connections
        }
        default {
            error "function eco: unknown edit $line"
        }
    }
}
close $edits
puts "function eco: $connections pins connected, [dict size $touched] nets to route again"

# The incremental global route takes off the parts of the touched nets'
# wires that no longer serve, and the detailed router joins the new pins on
# the layers given, so that no new shape lands above them
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS)
global_route -end_incremental
detailed_route -output_drc [file rootname $::env(ECO_OUTPUT)]_drc.rpt -verbose 1

# No cell may come, go or move
if {[llength [$block getInsts]] != $cells_before} {
    error "function eco: the cell count changed from $cells_before to [llength [$block getInsts]]"
}
foreach entry $places_before {
    lassign $entry name master x y
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getMaster] ne $master || [lindex [$inst getLocation] 0] != $x
        || [lindex [$inst getLocation] 1] != $y} {
        error "function eco: $name was moved, resized or removed"
    }
}

# Time the result on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file rootname $::env(ECO_OUTPUT)].spef
read_spef -corner slow [file rootname $::env(ECO_OUTPUT)].spef
read_spef -corner fast [file rootname $::env(ECO_OUTPUT)].spef
timing_line "after, extracted,"
set touched_file [open [file rootname $::env(ECO_OUTPUT)]_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched]] \n]
close $touched_file
write_db $::env(ECO_OUTPUT)
