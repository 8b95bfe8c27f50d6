# Grebe clock tree report

source [file join [file dirname [info script]] clock_arrival.tcl]

# Load both corners, the layout and the constraints
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    read_spef -corner slow $::env(REPORT_SPEF)
    read_spef -corner fast $::env(REPORT_SPEF)
    set parasitics "extracted"
} else {
    source $::env(LAYER_RC)
    estimate_parasitics -placement
    set parasitics "placement estimates"
}
set corners {slow fast}
set report [open $::env(REPORT_FILE) w]
proc say {text} {
    global report
    puts $report $text
    puts "clock report: $text"
}
say "$::env(REPORT_ODB) with $parasitics"

# Sort the registers by clock
set block [ord::get_db_block]
set registers [dict create clk {} ring_clk {}]
set gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [$inst findITerm CLK] eq "NULL"} {
        continue
    }
    if {[string match ICG* [$master getName]]} {
        incr gates
        continue
    }
    set pin [get_pins [$inst getName]/CLK]
    foreach clock {clk ring_clk} {
        if {[rise_arrival $pin slow $clock] ne ""} {
            dict lappend registers $clock $pin
            break
        }
    }
}
say "registers: [llength [dict get $registers clk]] on clk, [llength [dict get $registers ring_clk]] on ring_clk, $gates clock gates"

# Measure insertion delay and skew at the register clock pins, each at its
# active edge, as sign-off counts them, and name the earliest and latest
say ""
# Split the clk registers into the west input group, which the tree clocks
# ahead of the rest, and the others
source [file join [file dirname [info script]] clock_groups.tcl]
set west_names [lmap inst [west_group] { string map {\\ {}} [$inst getName] }]
set rows [list [list clk clk [dict get $registers clk]]]
set rest {}
set west {}
foreach pin [dict get $registers clk] {
    if {[string range [get_full_name $pin] 0 end-4] in $west_names} {
        lappend west $pin
    } else {
        lappend rest $pin
    }
}
lappend rows [list "clk rest" clk $rest] [list "clk west" clk $west] [list ring_clk ring_clk [dict get $registers ring_clk]]
say "clk rest: the [llength $rest] clk registers outside the west input group; clk west: its [llength $west] registers"

say [format "%-9s %-5s %9s %9s %9s %9s" clock corner "min ps" "mean ps" "max ps" "skew ps"]
set extremes {}
foreach row $rows {
    lassign $row label clock pins
    foreach corner $corners {
        set arrivals {}
        set low ""
        set high ""
        foreach pin $pins {
            set arrival [active_arrival $pin $corner $clock]
            if {$arrival eq ""} {
                continue
            }
            lappend arrivals $arrival
            if {$low eq "" || $arrival < [lindex $low 0]} {
                set low [list $arrival [get_full_name $pin]]
            }
            if {$high eq "" || $arrival > [lindex $high 0]} {
                set high [list $arrival [get_full_name $pin]]
            }
        }
        if {![llength $arrivals]} {
            say [format "%-9s %-5s no register reached" $label $corner]
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        say [format "%-9s %-5s %9.1f %9.1f %9.1f %9.1f" $label $corner [lindex $low 0] $mean [lindex $high 0] \
            [expr {[lindex $high 0] - [lindex $low 0]}]]
        if {$corner eq "slow"} {
            lappend extremes [format "%s at SS: earliest %s (%.1f ps), latest %s (%.1f ps)" $label \
                [lindex $low 1] [lindex $low 0] [lindex $high 1] [lindex $high 0]]
        }
    }
}
foreach line $extremes {
    say $line
}

# Measure each SRAM's lead over its driving flops, the hold buffers on the
# buffer chains in front of its inputs, its worst input hold slack over both
# corners, and the worst setup slack into its inputs and out of its read port
say ""
say [format "%-46s %8s %8s %8s %9s %9s %9s" SRAM "lead SS" "lead FF" "hold buf" "hold ps" "in ps" "out ps"]
set total_buffers 0
set leads {}
foreach inst [stack_srams] {
    set name [$inst getName]
    set buffers {}
    set worst ""
    set setup_in ""
    set setup_out ""
    foreach iterm [$inst getITerms] {
        set pin [get_pins $name/[[$iterm getMTerm] getName]]
        if {[string match rdata_out* [[$iterm getMTerm] getName]]} {
            set slack [get_property $pin slack_max]
            if {$setup_out eq "" || $slack < $setup_out} {
                set setup_out $slack
            }
        }
        if {![regexp {^(raddr_in|ren_in|waddr_in|wen_in|wdata_in)} [[$iterm getMTerm] getName]]} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$setup_in eq "" || $slack < $setup_in} {
            set setup_in $slack
        }
        set slack [get_property $pin slack_min]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
                break
            }
            if {[string match hold* [$driver getName]]} {
                dict set buffers [$driver getName] 1
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    set lead_slow [sram_clock_offset $inst slow]
    set lead_fast [sram_clock_offset $inst fast]
    lappend leads $lead_fast
    incr total_buffers [dict size $buffers]
    say [format "%-46s %8.1f %8.1f %8d %9.1f %9.1f %9.1f" [string map {\\ {}} $name] $lead_slow $lead_fast \
        [dict size $buffers] $worst $setup_in $setup_out]
}
say "least SRAM lead at FF [format %.1f [tcl::mathfunc::min {*}$leads]] ps, $total_buffers hold buffers on SRAM inputs"

# Add the worst slacks of the whole design
say ""
say [format "worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_slack -max] [worst_slack -min]]
close $report
