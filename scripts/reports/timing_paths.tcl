set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set mode $::env(REPORTS_MODE)
set corner $::env(REPORTS_CORNER)
set spef $::env(REPORTS_SPEF_DIR)/$corner.spef
set out $::env(REPORTS_OUT)/${mode}_$corner

proc fail {message} {
    puts "TIMING_REPORT FAIL: $message"
    exit 1
}

# libraries as sign-off reads them: the platform's standard cells and the kit's SRAMs, whose fast
# views are characterized at -55 C
set sram_corners {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C}
if {![dict exists $sram_corners $corner]} { fail "unknown corner $corner" }
if {![file exists $spef]} { fail "no parasitics $spef" }
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $sram/lib/${macro}_[dict get $sram_corners $corner].lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $sram/lef/$macro.lef
}
read_def $::env(REPORTS_DEF)

# The port budgets count from the mean clock arrival, which needs the parasitics before the SDC. The
# SPEF is read again afterwards, because a load set after the first reading does not reach the nets'
# reduced models.
read_spef $spef
set ::clock_tree_built 1
source constraints/$mode.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# worst slack of each kind of check, over every endpoint
set channel [open $out.worst w]
foreach side {max min} {
    set worst {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set role [string map {" " _} [$end check_role]]
        set slack [expr {[$end slack] * 1e9}]
        if {![dict exists $worst $role] || $slack < [dict get $worst $role]} { dict set worst $role $slack }
    }
    if {![dict size $worst]} { fail "no $side paths" }
    dict for {role slack} $worst { puts $channel [format "%s\t%s\t%.6f" $side $role $slack] }
    puts $channel [format "%s\tall\t%.6f" $side [worst_slack -$side]]
}
close $channel

# a pin's or a port's place in um
proc place_of {name} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set port [get_ports -quiet $name]
    if {[llength $port]} {
        set box [[sta::sta_to_db_port $port] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
    }
    lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
    if {!$found} {
        set box [[[sta::sta_to_db_pin [get_pins $name]] getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$x / double($micron)}] [expr {$y / double($micron)}]
}

# the stagger group whose mux drives a clock path, or the pixel tree
proc group_of {pins} {
    foreach pin $pins {
        if {[regexp {gen_group[\\\[_]*(\d)[\\\]_.]+u_group_clock_mux} $pin -> group]} { return $group }
        if {[string match *u_pixel_clock_mux* $pin]} { return pixel }
    }
    return -
}

# One path of a full clock report: the clock edges, the arrival at the launching register's clock pin
# (or at the input port), the data arrival and the arrival at the capturing register's clock pin.
proc read_path {text} {
    set section start
    set clock_pins {}
    set path {launch_edge - launch_at - data_at - capture_edge - capture_at - launch_group - capture_group - slack -}
    regexp {Startpoint: (\S+)} $text -> start
    regexp {Endpoint: (\S+)} $text -> finish
    foreach line [split $text \n] {
        if {[regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)} $line -> time]} {
            set section [expr {$section eq "start" ? "launch" : "capture"}]
            dict set path ${section}_edge $time
            set clock_pins {}
        } elseif {[regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+[\^v]\s+(\S+)} $line -> time pin]} {
            if {$section eq "launch" && [dict get $path launch_at] eq "-"} {
                if {$pin eq $start || [string first $start/ $pin] == 0} {
                    dict set path launch_at $time
                    dict set path launch_group [group_of $clock_pins]
                }
            } elseif {$section eq "capture" && ($pin eq $finish || [string first $finish/ $pin] == 0)} {
                dict set path capture_at $time
                dict set path capture_group [group_of $clock_pins]
            }
            lappend clock_pins $pin
        } elseif {[regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> time] && [dict get $path data_at] eq "-"} {
            dict set path data_at $time
        } elseif {[regexp {^\s*(-?[\d.]+)\s+slack \(} $line -> time]} {
            dict set path slack $time
        }
    }
    return $path
}

# The worst paths, one an endpoint, with the clock arrivals from a six-digit full clock report,
# which the path objects do not carry. Each report starts a new search that frees the path objects,
# so their figures are copied out first.
proc report_worst {side count file} {
    set worst {}
    foreach end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set endpoint [get_full_name [$end pin]]
        if {[dict exists $worst $endpoint]} continue
        set launch_clock [get_property $end startpoint_clock]
        dict set worst $endpoint [list [string map {" " _} [$end check_role]] [format %.6f [expr {[$end slack] * 1e9}]] \
            [get_full_name [get_property $end startpoint]] [expr {$launch_clock eq "" ? "-" : [get_name $launch_clock]}] \
            [expr {[$end target_clk] eq "NULL" ? "-" : [get_name [$end target_clk]]}]]
        if {[dict size $worst] == $count} break
    }
    if {![dict size $worst]} { fail "no $side paths to report" }

    set channel [open $file w]
    puts $channel [join {side rank check slack endpoint startpoint launch_clock capture_clock launch_edge launch_at
        data_at capture_edge capture_at launch_group capture_group end_x end_y start_x start_y end_kind start_kind} \t]
    set rank 0
    dict for {endpoint figures} $worst {
        lassign $figures role slack startpoint launch_clock capture_clock

        # the report of this endpoint holds a path for each path group: take the one of this slack
        set target [get_pins -quiet $endpoint]
        if {![llength $target]} { set target [get_ports $endpoint] }
        with_output_to_variable text [list report_checks -path_delay $side -to $target -format full_clock_expanded \
            -digits 6 -group_path_count 10]
        set found {}
        foreach piece [lrange [split [string map [list Startpoint: \x01Startpoint:] $text] \x01] 1 end] {
            set path [read_path $piece]
            if {[dict get $path slack] ne "-" && abs([dict get $path slack] - $slack) < 1e-5} { set found $path; break }
        }
        if {![dict size $found]} { fail "no report of the $side path to $endpoint at slack $slack" }

        set kinds {}
        foreach pin [list $endpoint $startpoint] {
            if {[llength [get_ports -quiet $pin]]} {
                lappend kinds port
            } elseif {[[[sta::sta_to_db_pin [get_pins $pin]] getInst] isBlock]} {
                lappend kinds macro
            } else {
                lappend kinds [get_property [get_pins $pin] lib_pin_name]
            }
        }
        puts $channel [join [concat $side [incr rank] $role $slack $endpoint $startpoint $launch_clock $capture_clock \
            [dict get $found launch_edge] [dict get $found launch_at] [dict get $found data_at] \
            [dict get $found capture_edge] [dict get $found capture_at] \
            [dict get $found launch_group] [dict get $found capture_group] \
            [lmap value [concat [place_of $endpoint] [place_of $startpoint]] { format %.2f $value }] $kinds] \t]
    }
    close $channel
}

report_worst $::env(REPORTS_SIDE) $::env(REPORTS_COUNT) $out.paths.tsv
puts "TIMING_REPORT $mode $corner: [format {setup %.4f ns, hold %.4f ns} [worst_slack -max] [worst_slack -min]]"
