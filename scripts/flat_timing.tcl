# SETTINGS
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set level [setting FLAT_LEVEL flat]
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER ss]
set checks [setting FLAT_CHECKS "timing clock gray"]
if {[setting FLAT_OUT] eq ""} { error "FLAT_OUT is not set" }
set out [file join [setting FLAT_OUT] ${mode}_$corner]
set instances [setting FLAT_INSTANCES {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}]
if {$level eq "port"} { set instances {} }

# Every named input must exist, so that a missing layout fails the run.
proc need {name} {
    set value [setting $name]
    if {$value eq ""} { error "$name is not set" }
    foreach path $value {
        if {![file readable $path]} { error "$name: $path is missing" }
    }
    return $value
}

file delete -force $out
file mkdir $out
set record [open $out/session.txt w]
puts $record "level $level"
puts $record "mode $mode"
puts $record "corner $corner"
flush $record
set started [clock seconds]
proc elapsed {step} {
    puts $::record "step $step [expr {[clock seconds] - $::started}] s"
    flush $::record
}

# LIBRARIES AND NETLISTS
foreach path [need FLAT_LIBS] { read_liberty $path }
foreach path [need FLAT_NETLISTS] { read_verilog $path }
link_design [setting FLAT_TOP cocoa_trb]
elapsed link

# PARASITICS
# A SPEF of "none" leaves the nets without wires, for netlists that have no
# extraction yet. The summary reports that such a run is no sign-off figure.
set top_spef [setting FLAT_SPEF]
set port_spef [setting FLAT_PORT_SPEF]
if {$top_spef eq ""} { error "FLAT_SPEF is not set" }
if {[llength $instances] && $port_spef eq ""} { error "FLAT_PORT_SPEF is not set" }
puts $record "spef $top_spef"
if {[llength $instances]} { puts $record "port_spef $port_spef" }

proc read_parasitics {} {
    if {$::top_spef ne "none"} { read_spef [need FLAT_SPEF] }
    if {[llength $::instances] && $::port_spef ne "none"} {
        foreach instance $::instances { read_spef -path $instance [need FLAT_PORT_SPEF] }
    }
}
read_parasitics
elapsed parasitics

# CONSTRAINTS
set ::clock_tree_built 1
source [need FLAT_SDC]

# PARTITION EXCEPTIONS
# The top's constraints see the partitions as views, so in the flat netlist
# their own crossings would be timed as synchronous paths. Each exception of
# the partition's functional SDC that names only inner pins, cells and clocks is
# applied again under every instance, with src_clk renamed to the
# instance's own clock. Those that name partition ports are replaced below.
# The switch for the clear arcs of the reset synchronizers is taken over
# too, because src_rst_nN reaches src_readyN only through such an arc. It
# acts on the top's synchronizers as well.
#
# In shift mode every scan flop takes SI, so the D paths of these crossings
# carry nothing. The top's tree skews the partition's trc_clk and scan_clk
# pins apart, which the partition's own shift analysis can't see, so their
# hold false paths are kept, without the clocks, which are all scan_clk.
# Those from held data registers end at D pins here, to keep their scan
# paths. The partition leaves the clear arcs off in shift mode, and so does
# this session.
proc partition_exceptions {sdc instance source_clock} {
    set handle [open $sdc]
    set text [string map [list "\\\n" " "] [read $handle]]
    close $handle
    set count 0
    set lockups {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {![regexp {^(set_max_delay|set_false_path|set_multicycle_path|set lockups |set ::sta_preset_clear_arcs_enabled )} $line]} continue
        if {[string match {*get_ports*} $line]} continue
        if {[string match {*$lockups*} $line] && ![llength $lockups]} continue
        if {$::mode eq "shift"} {
            if {[string match {*$lockups*} $line]} continue
            if {![string match {set_false_path -hold *} $line]} continue
            set line [regsub -all {\-(from|to) \[get_clocks [^\]]*\]} $line ""]
            if {![string match {* -to *} $line]} { append line { -to [get_pins */D]} }
        }
        set line [regsub -all {\[get_(pins|cells)( -quiet)? \{([^\}]*)\}\]} $line "\[get_\\1\\2 \[prefix $instance {\\3}\]\]"]
        set line [regsub -all {\[get_(pins|cells)( -quiet)? ([^\s\[\]\{\}]+)\]} $line "\[get_\\1\\2 $instance/\\3\]"]
        set line [regsub -all {(\[get_clocks [^\]]*)\msrc_clk\M} $line "\\1$source_clock"]
        eval $line
        incr count
    }
    return $count
}
proc prefix {instance patterns} {
    return [lmap pattern $patterns { string cat $instance/ $pattern }]
}

set port_sdc [setting FLAT_PORT_SDC]
foreach instance $instances {
    set number [string range $instance end end]
    set applied [partition_exceptions [need FLAT_PORT_SDC] $instance src_clk$number]
    puts $record "exceptions $instance $applied"
}

# SHIFT CAPTURE PINS
# In shift mode scan_en holds every scan flop's SE and every clock gate's SE
# high, so a scan flop takes SI and a gate passes its clock whatever D or ENA
# carry; the scan shift simulation (make scan-shift) shifts every chain
# through every flop on this. The hold checks of those D and ENA pins are
# left out here, as the partition's shift views leave them out (abstract
# stage), and as the ECO's hold repair leaves out the enables. At the top,
# 45 enables and 13 D pins failed here in top-route-6, where the top's tree
# skews each partition's trc_clk and scan_clk pins apart.
if {$mode eq "shift"} {
    set scan_cells [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
    set gate_cells [get_cells -hierarchical -filter "ref_name =~ ICG*"]
    set capture_pins [concat \
        [get_pins -of_objects $scan_cells -filter "name == D"] \
        [get_pins -of_objects $gate_cells -filter "name == ENA"]]
    if {![llength $capture_pins]} { error "shift: no scan flop D or clock gate ENA pins found" }
    set_false_path -hold -to $capture_pins
    puts $record "shift_capture_pins [llength $capture_pins]"
}

# PARTITION PORT BUDGETS
# OpenSTA takes no hierarchical pin as an endpoint, so the top's bounds to
# the partition pins are dropped in the flat netlist. They are replaced by
# bounds through those pins on the whole path. The timestamp gets the sum of
# the top's 500 ps and the partition's 150 ps. A reset must reach both
# stages of its synchronizer within one cycle of its clock, from the top's
# driver on.
set timestamp_budget [expr {500 + 150}]
foreach instance $instances {
    set_max_delay $timestamp_budget -ignore_clock_latency -through [get_pins $instance/ts_gray*]
    set_max_delay 889 -ignore_clock_latency -through [get_pins $instance/trc_rst_n]
    set_max_delay 833 -ignore_clock_latency -through [get_pins $instance/src_rst_n]
    set_false_path -hold -through [get_pins [list $instance/ts_gray* $instance/trc_rst_n $instance/src_rst_n]]
}

# trc_rst_n also feeds a synchronizer on src_clkN in each partition, which
# gets one src_clk cycle. Its paths are picked by their capture clock, and in
# shift mode, where both synchronizers run on scan_clk, the partition bounds
# both by 833 ps. The top's bound from the trc_rst_n port outranks a bound
# through a pin alone, so this one names the port too.
foreach instance $instances {
    set capture {}
    if {$mode eq "func"} { set capture [list -to [get_clocks src_clk[string range $instance end end]]] }
    set_max_delay 833 -ignore_clock_latency -from [get_ports trc_rst_n] -through [get_pins $instance/trc_rst_n] {*}$capture
}

# In functional mode each level bounds the scan ports by 889 ps only to keep
# them timed, so a chain that passes a partition pin gets both bounds. The
# top's bounds start or end at its ports, which outrank a bound through a
# pin alone, so these name the ports too.
if {$mode eq "func"} {
    set scan_budget [expr {889 + 889}]
    foreach instance $instances {
        set_max_delay $scan_budget -ignore_clock_latency -from [get_ports scan_in*] -through [get_pins $instance/scan_in*]
        set_max_delay $scan_budget -ignore_clock_latency -through [get_pins $instance/scan_out*] -to [get_ports scan_out*]
    }
}

# The SDC's set_load is timed correctly only once the SPEF is read after it.
read_parasitics
elapsed constraints

# A search before any report, so that the arrivals below exist in every run
sta::find_timing_cmd 1

# WORST PATHS
proc slack_or_none {value} {
    if {$value eq "" || abs($value) > 1e20} { return none }
    return [format %.1f $value]
}

proc path_slack {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return [slack_or_none $worst]
}

# A port by its bus name, else the partition or the level around it
proc place {pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} { return [regsub {\d*(\[\d+\])?$} $name ""] }
    foreach instance $::instances {
        if {[string match $instance/* $name]} { return partition }
    }
    return [expr {[llength $::instances] ? "top" : "partition"}]
}

if {"timing" in $checks} {
    set timing [open $out/timing.txt w]
    foreach side {max min} check {setup hold} {
        puts $timing "$check wns [slack_or_none [worst_slack -$side]]"
        puts $timing "$check tns [format %.1f [total_negative_slack -$side]]"
        puts $timing "$check endpoints [sta::endpoint_violation_count $side]"
        report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
            -format full_clock_expanded -fields {slew cap input} -digits 1 > $out/paths_$check.rpt
    }
    flush $timing

    # Partition pins, or the ports of the partition alone
    if {[llength $instances]} {
        set interfaces {src_data src_valid src_ready word_ cfg_ ts_gray trc_rst_n src_rst_n}
        set reports $out/partition_pins.rpt
        close [open $reports w]
        foreach interface $interfaces {
            set pins [get_pins -quiet [lmap instance $instances { string cat $instance/$interface* }]]
            if {![llength $pins]} {
                puts $timing "pins $interface none"
                continue
            }
            foreach side {max min} check {setup hold} {
                puts $timing "pins $interface $check [path_slack -through $pins -path_delay $side]"
                report_checks -through $pins -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
                    -format full_clock_expanded -digits 1 >> $reports
            }
        }
    } else {
        set interfaces {src_data src_valid src_ready word_ cfg_ ts_gray}
        foreach interface $interfaces {
            set ports [get_ports -quiet $interface*]
            if {![llength $ports]} {
                puts $timing "pins $interface none"
                continue
            }
            foreach side {max min} check {setup hold} {
                set slacks {}
                foreach direction {-from -to} {
                    set found [path_slack $direction $ports -path_delay $side]
                    if {$found ne "none"} { lappend slacks $found }
                }
                set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
                puts $timing "pins $interface $check $worst"
            }
        }
    }

    # Failing endpoints, each with where its worst path starts and ends
    foreach side {max min} check {setup hold} {
        set failing {}
        foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
            set slack [get_property $end slack]
            if {$slack >= 0} continue
            set endpoint [get_full_name [get_property $end endpoint]]
            if {[dict exists $failing $endpoint] && [lindex [dict get $failing $endpoint] 0] <= $slack} continue
            dict set failing $endpoint [list $slack [get_property $end startpoint] [get_property $end endpoint]]
        }
        dict for {endpoint entry} $failing {
            lassign $entry slack start end
            puts $timing [format "failing %s %.1f %s %s %s %s" $check $slack [place $start] [place $end] [get_full_name $start] $endpoint]
        }
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
    puts $timing "complete"
    close $timing
    elapsed timing
}

# CLOCK ARRIVALS
# The latest arrival of the clock's rising edge as a rise at each sink, from
# the clock's source port, with the SDC's late derate.
proc rise_arrivals {pin side} {
    set found {}
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \^(?:min|max) (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
            set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
            if {![dict exists $found $clock] || ($side eq "max" ? $time > [dict get $found $clock] : $time < [dict get $found $clock])} {
                dict set found $clock $time
            }
        }
        $paths finish
    }
    return $found
}

proc sink_group {name} {
    foreach instance $::instances {
        if {[string match $instance/* $name]} { return $instance }
    }
    return [expr {[llength $::instances] ? "top" : "port"}]
}

if {"clock" in $checks && $mode eq "func"} {
    # Clock gates drive the tree and are no sinks.
    set sinks {}
    foreach pin [sta::all_registers -clock_pins] {
        if {![string match ICG* [get_property [$pin instance] ref_name]]} { dict set sinks [get_full_name $pin] $pin }
    }
    foreach macro [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x64"] {
        set pin [get_pins [get_full_name $macro]/clk]
        dict set sinks [get_full_name $pin] $pin
    }
    set arrivals [open $out/clock_sinks.txt w]
    dict for {name pin} $sinks {
        set kind [expr {[string match */clk $name] ? "sram" : "register"}]
        set group [sink_group $name]
        set late [rise_arrivals $pin max]
        set early [rise_arrivals $pin min]
        dict for {clock time} $late {
            set least [expr {[dict exists $early $clock] ? [dict get $early $clock] : $time}]
            puts $arrivals [format "%s %s %s %.2f %.2f %s" $clock $group $kind $time $least $name]
        }
    }
    puts $arrivals "complete"
    close $arrivals
    report_clock_latency -digits 1 > $out/clock_latency.rpt
    elapsed clock
}

# SOURCE BUDGETS
# Each port's source interface, from the top's pins into the partition's
# first registers and from its src_ready register out. The SDC's input and
# output delays count from the reference pin that it took for src_clkN, the
# register nearest the mean arrival, which lies in the partition here. One
# search over every pin gives the worst path to each endpoint, and a pin
# whose own slack is worse than its path there gets a search of its own.
proc clock_name {clock} {
    return [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
}

# The figures of a path end, taken at once because the next search frees it
proc end_figures {end output side} {
    set start [get_property $end startpoint]
    set launch [clock_name [get_property $end startpoint_clock]]
    if {$output} {
        # Output delay, and the launching register's own clock arrival
        set offset [expr {[$end margin] * 1e12}]
        set register $start
        set latency none
        set clock_pin [get_pins -quiet [get_full_name [$start instance]]/CLK]
        if {[llength $clock_pin]} {
            set arrivals [rise_arrivals $clock_pin $side]
            if {[dict exists $arrivals $launch]} { set latency [format %.1f [dict get $arrivals $launch]] }
        }
    } else {
        # Arrival at the input, and the capturing register's own clock arrival
        set offset [expr {[[lindex [get_property $end points] 0] arrival] * 1e12}]
        set register [get_property $end endpoint]
        set latency [format %.1f [expr {[$end target_clk_delay] * 1e12}]]
    }
    return [dict create slack [get_property $end slack] role [string map {" " _} [$end check_role]] \
        launch $launch capture [clock_name [get_property $end endpoint_clock]] offset $offset latency $latency \
        arrival [expr {[$end data_arrival_time] * 1e12}] required [expr {[$end data_required_time] * 1e12}] \
        register [get_full_name $register]]
}

# The worst of each start or end pin
proc worst_ends {ends key output side} {
    set worst {}
    foreach end $ends {
        set name [get_full_name [get_property $end $key]]
        set slack [get_property $end slack]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name slack]} {
            dict set worst $name [end_figures $end $output $side]
        }
    }
    return $worst
}

if {"timing" in $checks && $mode eq "func" && [llength $instances]} {
    set budgets [open $out/source_budgets.txt w]

    # Reference register and pin pairs of each port
    set references {}
    set pairs {}
    foreach instance $instances {
        set number [string range $instance end end]
        set clock src_clk$number
        dict set references $instance {none none}
        set chosen [lindex [array names ::clock_arrival::chosen $clock,*] 0]
        if {$chosen ne ""} {
            set pin $::clock_arrival::chosen($chosen)
            set late [rise_arrivals $pin max]
            set early [rise_arrivals $pin min]
        }
        if {$chosen eq "" || ![dict exists $late $clock] || ![dict exists $early $clock]} {
            puts $budgets "reference $instance $clock none"
        } else {
            dict set references $instance [list [dict get $late $clock] [dict get $early $clock]]
            puts $budgets [format "reference %s %s %.1f %.1f %s" $instance $clock \
                [dict get $late $clock] [dict get $early $clock] [get_full_name $pin]]
        }

        set bits {}
        foreach pin [concat [get_ports -quiet src_data$number\[*\]] [get_pins -quiet $instance/src_data\[*\]]] {
            if {[regexp {\[(\d+)\]$} [get_full_name $pin] -> bit]} { dict set bits $bit 1 }
        }
        if {![dict size $bits]} { puts $budgets "missing $instance data src_data$number" }
        set entries [list [list valid src_valid$number $instance/src_valid]]
        foreach bit [lsort -integer [dict keys $bits]] {
            lappend entries [list data src_data$number\[$bit\] $instance/src_data\[$bit\]]
        }
        lappend entries [list ready src_ready$number $instance/src_ready]
        foreach entry $entries {
            lassign $entry class port pin
            set found 1
            if {![llength [get_ports -quiet $port]]} {
                puts $budgets "missing $instance $class $port"
                set found 0
            }
            if {![llength [get_pins -quiet $pin]]} {
                puts $budgets "missing $instance $class $pin"
                set found 0
            }
            if {$found} { lappend pairs [list $instance $class $port] }
        }
    }

    set inputs {}
    set outputs {}
    foreach pair $pairs {
        if {[lindex $pair 1] eq "ready"} { lappend outputs [lindex $pair 2] } else { lappend inputs [lindex $pair 2] }
    }
    foreach side {max min} check {setup hold} {
        set from_inputs {}
        if {[llength $inputs]} {
            set from_inputs [worst_ends [find_timing_paths -from [get_ports $inputs] -path_delay $side \
                -group_path_count 1000000 -endpoint_path_count 1] startpoint 0 $side]
        }
        set to_outputs {}
        if {[llength $outputs] && [llength [get_clocks -quiet src_clk*]]} {
            set to_outputs [worst_ends [find_timing_paths -from [get_clocks src_clk*] -to [get_ports $outputs] \
                -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] endpoint 1 $side]
        }
        foreach pair $pairs {
            lassign $pair instance class port
            set found $from_inputs
            if {$class eq "ready"} {
                set found $to_outputs
            } else {
                set own [get_property [get_ports $port] slack_$side]
                if {$own ne "INF" && (![dict exists $found $port] || $own < [dict get $found $port slack] - 0.05)} {
                    set found [worst_ends [find_timing_paths -from [get_ports $port] -path_delay $side \
                        -group_path_count 1000 -endpoint_path_count 1] startpoint 0 $side]
                    puts $record "searched $port $check"
                }
            }
            if {![dict exists $found $port]} {
                puts $budgets "unconstrained $instance $class $port $check"
                continue
            }
            set path [dict get $found $port]
            # An input's delay is its arrival less the reference latency.
            set delay [format %.1f [dict get $path offset]]
            if {$class ne "ready"} {
                set reference [lindex [dict get $references $instance] [expr {$side eq "max" ? 0 : 1}]]
                set delay [expr {$reference eq "none" ? "none" : [format %.1f [expr {[dict get $path offset] - $reference}]]}]
            }
            puts $budgets [format "budget %s %s %s %s %s %s %s %s %s %.1f %.1f %.1f %s" $instance $class $port $check \
                [dict get $path role] [dict get $path launch] [dict get $path capture] $delay [dict get $path latency] \
                [dict get $path arrival] [dict get $path required] [dict get $path slack] [dict get $path register]]
        }
    }
    puts $budgets "complete"
    close $budgets
    elapsed budgets
}

# GRAY CROSSINGS
# Each bit's arrival at the D pin of its first synchronizer stage counts
# from the launching clock's edge, so it holds the launch latency, the
# clock-to-output delay and the data path.
proc data_arrivals {pin clock side} {
    set worst ""
    foreach vertex [$pin vertices] {
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> launch edge]} continue
                if {$launch ne $clock || $edge ne "^"} continue
                set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
                if {$worst eq "" || ($side eq "max" ? $time > $worst : $time < $worst)} { set worst $time }
            }
            $paths finish
        }
    }
    return $worst
}

proc gray_bus {handle bus receiver clock pattern {filter *}} {
    set pins [lsearch -all -inline -glob [lmap pin [get_pins -quiet $pattern] { get_full_name $pin }] $filter]
    if {![llength $pins]} {
        puts $handle "$bus $receiver $clock missing $pattern"
        return
    }
    foreach pin [lsort -dictionary $pins] {
        set late [data_arrivals [get_pins $pin] $clock max]
        set early [data_arrivals [get_pins $pin] $clock min]
        if {$late eq ""} {
            puts $handle "$bus $receiver $clock unreached $pin"
            continue
        }
        # A hold false path from a port leaves no early arrival.
        set early [expr {$early eq "" ? "none" : [format %.2f $early]}]
        set ends [find_timing_paths -to [get_pins $pin] -path_delay max -group_path_count 1 -endpoint_path_count 1]
        set launch [expr {[llength $ends] ? [get_full_name [get_property [lindex $ends 0] startpoint]] : "none"}]
        puts $handle [format "%s %s %s bit %.2f %s %s %s" $bus $receiver $clock $late $early $launch $pin]
    }
}

if {"gray" in $checks && $mode eq "func"} {
    set gray [open $out/gray_bits.txt w]
    if {[llength $instances]} {
        set levels [lmap instance $instances { list $instance $instance/ src_clk[string range $instance end end] ts_clk }]
        gray_bus $gray ts_gray top_time_sample ts_clk {*u_time_sample*u_gray_sync*stage1*/D}
    } else {
        set levels [list [list port "" src_clk ts_clk]]
    }
    foreach entry $levels {
        lassign $entry receiver path source_clock timestamp_clock
        gray_bus $gray ts_gray $receiver $timestamp_clock "$path*u_timestamp*u_sync*stage1*/D"
        foreach half {0 1} {
            gray_bus $gray write_gray$half $receiver $source_clock $path*u_fifo*u_write_sync*stage1*/D "*g_read\\\[$half\\\]*"
            gray_bus $gray read_gray$half $receiver trc_clk $path*u_fifo*u_read_sync*stage1*/D "*g_write\\\[$half\\\]*"
        }
    }
    puts $gray "complete"
    close $gray
    elapsed gray
}

puts $record "complete"
close $record
