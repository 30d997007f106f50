set handoff $::env(HANDOFF_DIR)
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set wrapper $::env(HANDOFF_WRAPPER)
set design hisq_cluster
set tile hisq_tile
set lower [string tolower $corner]

set faults 0
proc fail {message} {
    global faults
    puts "FAIL $message"
    incr faults
}
proc stop_on_faults {} {
    global faults
    if {$faults} {
        puts "handoff_check: $faults faults"
        exit 1
    }
}

# every file that the hand-off lists
set views {}
foreach suffix {.gds .lef _ss.lib _ff.lib _ss_clocks.rpt _ff_clocks.rpt .v _ss.spef _ff.spef _func.sdc _shift.sdc} {
    lappend views $design/$design$suffix
}
foreach suffix {.gds .lef _ss.lib _ff.lib _tt.lib .v _ss.spef _ff.spef} {
    lappend views $tile/$tile$suffix
}
foreach level [list $design $tile] {
    foreach report {vt_mix.rpt vt_mix_before.rpt} {
        lappend views $level/$report
    }
}
foreach view $views {
    if {![file isfile $handoff/$view] || [file size $handoff/$view] == 0} {
        fail "missing view $view"
    }
}
stop_on_faults

# the delivered constraints stand alone: no command that reads a file, and no file named
foreach mode {func shift} {
    set file $handoff/$design/${design}_$mode.sdc
    set channel [open $file]
    set number 0
    foreach line [split [read $channel] \n] {
        incr number
        if {[regexp {^\s*(source|include|read_\w+|open|exec)\y} $line]
            || [regexp {(^|[\s\{\["])(/|~|\.\.?/)\w} $line]
            || [regexp {[\w/-]+\.(tcl|sdc|lib|lef|spef|def|odb|gds|gz)\y} $line]} {
            fail "${design}_$mode.sdc line $number reads or names a file: [string range $line 0 120]"
        }
    }
    close $channel
}

# the kit alone, whose timing files have arcs from output pins that the timer drops with a warning,
# then the cluster's abstract and its timing view at this corner
suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
}
unsuppress_message STA 1212
foreach {reader file} [list read_lef $handoff/$design/$design.lef read_liberty $handoff/$design/${design}_$lower.lib] {
    utl::teeStringBegin
    set failed [catch {$reader $file} message]
    set said [utl::teeStringEnd]
    if {$failed || [regexp {\[(ERROR|WARNING) [A-Z]+-[0-9]+\][^\n]*} $said message]} {
        fail "cannot read [file tail $file]: $message"
    }
}
stop_on_faults

# the abstract's signal pins and the timing view's pins are the same
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    fail "the LEF has no macro $design"
    stop_on_faults
}
set lef_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend lef_pins [$mterm getName]
    }
}
set channel [open $handoff/$design/${design}_$lower.lib]
set liberty_pins [lmap {match name} [regexp -all -inline {\ypin\s*\(\s*"?([^")]+)"?\s*\)} [read $channel]] { set name }]
close $channel
foreach pin $lef_pins {
    if {$pin ni $liberty_pins} {
        fail "${design}_$lower.lib lacks pin $pin of the LEF"
    }
}
foreach pin $liberty_pins {
    if {$pin ni $lef_pins} {
        fail "the LEF lacks pin $pin of ${design}_$lower.lib"
    }
}

# one instance in a wrapper with the ports of the interface, every pin joined to its port
utl::teeStringBegin
set failed [catch {
    read_verilog $wrapper
    link_design hisq_cluster_slot
} message]
set said [utl::teeStringEnd]
if {$failed || [regexp {\[(ERROR|WARNING) [A-Z]+-[0-9]+\][^\n]*} $said message]} {
    fail "the wrapper does not link: $message"
    stop_on_faults
}
set block [ord::get_db_block]
set instance [$block findInst u_cluster]
if {$instance eq "NULL" || [[$instance getMaster] getName] ne $design} {
    fail "u_cluster is not an instance of $design"
    stop_on_faults
}
set joined 0
foreach iterm [$instance getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set name [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [[lindex [$net getBTerms] 0] getName] ne $name} {
        fail "pin $name of u_cluster is not joined to its port"
    } else {
        incr joined
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        fail "port [$bterm getName] reaches no pin of u_cluster"
    }
}
if {[llength [get_lib_cells */$design]] != 1} {
    fail "no timing view links to u_cluster"
}
stop_on_faults
puts [format "handoff_check: %s linked with %d pins joined to their ports at %s" $design $joined $corner]

# The clocks' mean arrival at the cluster's registers at this corner, delivered beside the timing view:
# every line is a clock and its mean in ps, and both clocks must be there.
set clocks_report $handoff/$design/${design}_${lower}_clocks.rpt
set channel [open $clocks_report]
set number 0
foreach line [split [read -nonewline $channel] \n] {
    incr number
    if {[regexp {^\s*#} $line] || [regexp {^clock\s+mean_ps\s*$} $line]} continue
    if {[regexp {^(clk|cfg_clk)\s+([0-9]+\.?[0-9]*)\s*$} $line -> clock value]} {
        set mean($clock) $value
    } else {
        fail "[file tail $clocks_report] line $number does not read: [string range $line 0 120]"
    }
}
close $channel
foreach clock {clk cfg_clk} {
    if {![info exists mean($clock)]} {
        fail "[file tail $clocks_report] gives no mean arrival of $clock"
    }
}
stop_on_faults

# Func mode of the specification at this corner, each clock defined at the cluster's own pin, which the
# chip's tree drives as the view and the mean were written: without a driver. The specification counts
# the port budgets from the mean clock arrival at the cluster's registers, so the chip's tree delivers
# the clock to the cluster's pin early by that mean, and the chip's registers see the edge at the mean.
set core_period 1176
set config_period 5000
create_clock -name clk -period $core_period [get_pins u_cluster/clk]
create_clock -name cfg_clk -period $config_period [get_pins u_cluster/cfg_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk cfg_clk}} {
        lappend data_inputs $port
    }
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 10 [all_outputs]
set_case_analysis 0 [get_ports scan_en]

with_output_to_variable latencies { report_clock_latency -include_internal_latency }
set clock ""
foreach line [split $latencies \n] {
    if {[regexp {^Clock (\S+)} $line -> name]} {
        set clock $name
        set edge ""
    } elseif {[regexp {^(rise|fall) -> } $line -> edge]} {
    } elseif {$edge eq "rise" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) internal clock latency} $line -> early late]} {
        set insertion($clock) [list $early $late]
    }
}
foreach clock {clk cfg_clk} {
    if {![info exists insertion($clock)]} {
        fail "the model of $design gives no insertion delay for $clock"
        stop_on_faults
    }
    lassign $insertion($clock) early late
    puts [format "handoff_check: %s reaches the cluster's registers %.1f to %.1f ps after its pin at %s, mean %.1f ps" \
        $clock $early $late $corner $mean($clock)]
    # the mean of the registers lies between the earliest and the latest clock pin of the model
    if {$mean($clock) < $early - 0.5 || $mean($clock) > $late + 0.5} {
        fail "the mean arrival of $clock, $mean($clock) ps, lies outside the model's $early to $late ps"
    }
}
stop_on_faults

# The resets are asynchronous at the pins and enter synchronizers on both clocks. As in the cluster's own
# constraints, the clock groups keep their paths and a bound of one core period replaces the clocks' checks.
set_clock_groups -asynchronous -allow_paths -group [get_clocks clk] -group [get_clocks cfg_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# port groups of the specification: inputs, outputs, clock, budget in ps
set core_scan [expr {0.4 * $core_period}]
set config_scan [expr {0.4 * $config_period}]
set groups {}
lappend groups link {link_valid link_data[*]} {link_ready} clk 600 600
lappend groups halo_in {halo_in_valid halo_in_data[*]} {halo_in_ready} clk 470 530
lappend groups halo_out {halo_out_ready} {halo_out_valid halo_out_data[*]} clk 470 530
lappend groups reduction_sum {red_sum_ready} {red_sum_valid red_sum_data[*]} clk 640 640
lappend groups reduction_scalar {red_scalar_valid red_scalar_data[*]} {red_scalar_ready} clk 640 640
lappend groups register {reg_req reg_write reg_addr[*] reg_wdata[*]} {reg_rdata[*] reg_ack} cfg_clk 2000 2000
set core_scan_inputs [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} { format {scan_in[%d]} $chain }]
set core_scan_outputs [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} { format {scan_out[%d]} $chain }]
lappend groups scan_core $core_scan_inputs $core_scan_outputs clk $core_scan $core_scan
lappend groups scan_config {scan_in[16]} {scan_out[16]} cfg_clk $config_scan $config_scan
lappend groups core_reset {rst_n} {} clk 0 0
lappend groups config_reset {cfg_rst_n} {} cfg_clk 0 0

# Pins without an arc: address bits 1 and 0 are ignored, scan_en is held at 0 in func mode, and the resets
# have no hold check, since they are asynchronous at the pins.
set check [expr {$corner eq "FF" ? "hold" : "setup"}]
set side [expr {$corner eq "FF" ? "min" : "max"}]
set no_arcs {reg_addr[0] reg_addr[1] scan_en}
if {$check eq "hold"} {
    lappend no_arcs rst_n cfg_rst_n
}

# The chip's registers see the edge at the given arrivals, in ps after the cluster's pin: the launch of an
# input at its latest and earliest, the capture of an output at its earliest and latest.
proc apply_budgets {arrivals} {
    global groups
    foreach {group inputs outputs clock input_budget output_budget} $groups {
        lassign [dict get $arrivals $clock] input_late input_early output_early output_late
        if {[llength $inputs]} {
            set ports [get_ports $inputs]
            set_input_delay -clock $clock -max [expr {$input_budget + $input_late}] $ports
            set_input_delay -clock $clock -min $input_early $ports
        }
        if {[llength $outputs]} {
            set ports [get_ports $outputs]
            set_output_delay -clock $clock -max [expr {$output_budget - $output_early}] $ports
            set_output_delay -clock $clock -min [expr {-$output_late}] $ports
        }
    }
}

# worst slack of each group and direction; a pin with no arc fails unless it is one of the above
proc worst {pins side} {
    global no_arcs
    set worst ""
    set missing {}
    foreach pin $pins {
        set slack [get_property $pin slack_$side]
        if {$slack eq "" || abs($slack) > 1e20} {
            if {[string range [get_full_name $pin] [string length u_cluster/] end] ni $no_arcs} {
                lappend missing [get_full_name $pin]
            }
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    list $worst $missing
}

# worst slack of every group and direction with the budgets applied as they stand; a pin without an arc
# fails once, in the reading that the check holds to (whether an arc exists doesn't depend on the budgets)
proc group_slacks {judge_arcs} {
    global groups check side
    set slacks {}
    foreach {group inputs outputs clock input_budget output_budget} $groups {
        foreach direction {input output} ports [list $inputs $outputs] {
            if {![llength $ports]} continue
            set pins [get_pins [lmap port $ports { string cat u_cluster/ $port }]]
            lassign [worst $pins $side] slack missing
            if {$judge_arcs} {
                foreach pin $missing {
                    fail "$group: $pin has no $check arc in the model"
                }
            }
            if {$slack eq "" && [llength $missing]} {
                set slack missing
            }
            dict set slacks $group $direction $slack
        }
    }
    return $slacks
}

# The specification's reading, which the check holds to: the chip's registers at the mean arrival.
set at_mean {}
foreach clock {clk cfg_clk} {
    dict set at_mean $clock [lrepeat 4 $mean($clock)]
}
apply_budgets $at_mean
set slacks [group_slacks 1]

# For the integrator, a stricter reading that the check does not hold to: the chip's registers at the
# end of the cluster's spread of arrivals that is worse for each check, as if the chip's tree were
# balanced to the earliest or the latest register instead of the mean.
set at_ends {}
foreach clock {clk cfg_clk} {
    lassign $insertion($clock) early late
    dict set at_ends $clock [list $late $early $early $late]
}
apply_budgets $at_ends
set end_slacks [group_slacks 0]

puts [format "%-18s %-9s %-8s %10s %14s %14s" group direction clock budget "$check at mean" "at worse end"]
foreach {group inputs outputs clock input_budget output_budget} $groups {
    foreach direction {input output} ports [list $inputs $outputs] budget [list $input_budget $output_budget] {
        if {![llength $ports]} continue
        if {$check eq "hold"} {
            set budget 0
        }
        set slack [dict get $slacks $group $direction]
        set end_slack [dict get $end_slacks $group $direction]
        if {$slack eq "missing"} continue
        if {$slack eq ""} {
            puts [format "%-18s %-9s %-8s %7.0f ps %14s %14s" $group $direction $clock $budget "no arc" "no arc"]
            continue
        }
        puts [format "%-18s %-9s %-8s %7.0f ps %11.1f ps %11.1f ps" $group $direction $clock $budget $slack $end_slack]
        if {$slack < 0} {
            fail "$group ${direction}s: $check slack [format %.1f $slack] ps at $corner"
        }
    }
}
stop_on_faults
puts "handoff_check: pass at $corner"
