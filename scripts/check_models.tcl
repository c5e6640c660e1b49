# ==============================================================================
# check_models.tcl    Timing models against the flat routed block
# ==============================================================================

set started        [clock seconds]
set work           $::env(MODEL_WORK)
set layout         $::env(MODEL_DEF)
set sdc            constraints/func.sdc
if {[info exists ::env(CHECK_FUNC_SDC)] && $::env(CHECK_FUNC_SDC) ne ""} { set sdc $::env(CHECK_FUNC_SDC) }
set timing_script  scripts/check_models_time.tcl
file mkdir $work

set misses 0
proc miss {text} { puts "MISS  $text"; incr ::misses }

# ------------------------------------------------------------------------------
# Bound
# ------------------------------------------------------------------------------

# The model holds the layout tool's own cell delays, which differ from the
# open timer's by up to 15 ps at SS on a few paths through complex gates
# (OA332x1 behind eg_ready). Table interpolation and the clock latency
# folded into each arc add less than 1 ps.
set bound 20.0

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set corners     {slow fast}
set corner_tags {slow SS fast FF}
set models      [dict create slow $::env(MODEL_SLOW_LIB) fast $::env(MODEL_FAST_LIB)]
set parasitics  [dict create slow $::env(MODEL_SLOW_SPEF) fast $::env(MODEL_FAST_SPEF)]

foreach file [concat [list $layout $sdc $timing_script] [dict values $models] [dict values $parasitics]] {
    if {![file readable $file]} {
        miss "cannot read $file"
    }
}
if {$misses} {
    puts "MODEL CHECK FAILED: $misses misses"
    exit 1
}

# A failing case alters scratch copies of the models, never the built views.
if {[info exists ::env(MODEL_EDIT)] && $::env(MODEL_EDIT) ne ""} {
    foreach corner $corners {
        set copy $work/case_$corner.lib
        file copy -force [dict get $models $corner] $copy
        dict set models $corner $copy
    }
    set slow_lib [dict get $models slow]
    set fast_lib [dict get $models fast]
    source $::env(MODEL_EDIT)
}

# ------------------------------------------------------------------------------
# Timing sessions
# ------------------------------------------------------------------------------

# One session per corner and side: with both corners in one session the fast
# model would be timed with the slow clock-to-output.
set sessions {}
foreach corner $corners {
    foreach side {flat model} {
        set table $work/${side}_$corner.txt
        set log   $work/${side}_$corner.log
        file delete $table
        set ::env(MODEL_SIDE)   $side
        set ::env(MODEL_CORNER) $corner
        set ::env(MODEL_TABLE)  $table
        set ::env(MODEL_SDC)    $sdc
        set ::env(MODEL_LIB)    [dict get $models $corner]
        set ::env(MODEL_DEF)    $layout
        set ::env(MODEL_SPEF)   [dict get $parasitics $corner]
        if {$side eq "flat"} {
            set command [list openroad -threads 1 -no_init -exit $timing_script]
        } else {
            set command [list sta -no_init -exit $timing_script]
        }
        if {[catch {open |[concat $command [list >& $log]] w} channel]} {
            miss "$side timing at $corner did not start: $channel"
            continue
        }
        lappend sessions $corner $side $log $channel
    }
}

foreach {corner side log channel} $sessions {
    if {[catch {close $channel}]} {
        miss "$side timing at $corner stopped, see $log"
    }
}

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

# {port {quantity {direction rise fall clocks}}}; a clock or constant port
# has the quantity 'clock' or 'constant'.
proc read_table {file} {
    set entries {}
    set ended 0
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {$line eq "# end"} { set ended 1 }
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 6} { error "unparsed line in $file: $line" }
        lassign $line name direction quantity rise fall clocks
        dict set entries $name $quantity [list $direction $rise $fall $clocks]
    }
    close $channel
    if {!$ended} { error "$file ends early" }
    return $entries
}

proc interface {name} {
    foreach {label pattern} {
        ingress          {^ing[0-3]_}
        command          {^cmd_}
        {host request}   {^hrq_}
        egress           {^eg_}
        {map update}     {^map_}
        APB              {^(apb_|irq$)}
        scan             {^scan_}
        reset            {^(rst_n|presetn)$}
        clock            {^(clk|pclk)$}
    } {
        if {[regexp $pattern $name]} { return $label }
    }
    return ""
}

# Positive where the model is the more pessimistic: it asks an input for an
# earlier setup or a later hold arrival, or gives an output a later latest or
# an earlier earliest arrival.
proc pessimism {quantity model flat} {
    expr {$quantity in {setup earliest} ? $flat - $model : $model - $flat}
}

proc print_names {names} {
    for {set index 0} {$index < [llength $names]} {incr index 8} {
        puts "      [join [lrange $names $index [expr {$index + 7}]] { }]"
    }
}

proc figure_text {rise fall} {
    join [lmap value [list $rise $fall] { expr {$value eq "-" ? "-" : [format %.1f $value]} }] /
}

set interfaces {ingress command {host request} egress {map update} APB scan}
set columns    {setup hold latest earliest}
set egress_groups {eg_valid {^eg_valid$} eg_last {^eg_last$} eg_crc_ok {^eg_crc_ok$} {eg_data[*]} {^eg_data\[}}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    puts ""
    puts "corner $corner ($tag), mode func"
    puts "  model  [dict get $models $corner] as the one instance of a harness"
    puts "  flat   $layout with [dict get $parasitics $corner]"
    puts "  constraints $sdc without set_driving_cell, derates and uncertainty kept"
    if {[catch {
        set flat  [read_table $work/flat_$corner.txt]
        set model [read_table $work/model_$corner.txt]
    } message]} {
        miss "$corner: $message"
        continue
    }

    set worst [dict create]
    set counts [dict create]
    set compared [dict create]
    set constants {}
    set unconstrained {}
    set resets {}
    set egress [dict create]
    set findings [dict create]

    foreach name [lsort -dictionary -unique [concat [dict keys $flat] [dict keys $model]]] {
        set group [interface $name]
        if {$group eq ""} {
            miss "$corner: port $name belongs to no interface"
            continue
        }
        if {![dict exists $flat $name] || ![dict exists $model $name]} {
            miss "$corner: port $name only in the [expr {[dict exists $flat $name] ? {flat block} : {model}}]"
            continue
        }
        set flat_entry  [dict get $flat $name]
        set model_entry [dict get $model $name]
        dict incr counts $group

        if {[dict exists $flat_entry clock] || [dict exists $model_entry clock]} {
            if {!([dict exists $flat_entry clock] && [dict exists $model_entry clock])} {
                miss "$corner: $name is a clock on one side only"
            }
            continue
        }

        # A port held constant in the flat block must have no arc in the model.
        set model_arcs 0
        dict for {quantity entry} $model_entry {
            if {$quantity eq "constant"} continue
            foreach value [lrange $entry 1 2] { if {$value ne "-"} { incr model_arcs } }
        }
        if {[dict exists $flat_entry constant]} {
            if {$model_arcs} {
                miss "$corner: $name is constant in the flat block but has arcs in the model"
            } else {
                lappend constants $name
            }
            continue
        }
        if {[dict exists $model_entry constant]} {
            miss "$corner: $name is constant in the model harness only"
            continue
        }

        set direction [lindex [dict values $flat_entry] 0 0]
        set quantities [expr {$direction eq "input" ? {setup hold} : {latest earliest}}]

        # The resets are asynchronous. Their wire is bounded with
        # set_max_delay -ignore_clock_latency, which a model that folds the
        # clock latency into its arcs can't carry, so they are listed only.
        if {$group eq "reset"} {
            set text "$name:"
            foreach quantity $quantities {
                lassign [dict get $flat_entry $quantity] direction flat_rise flat_fall
                lassign [dict get $model_entry $quantity] direction model_rise model_fall
                if {"$flat_rise$flat_fall$model_rise$model_fall" eq "----"} {
                    append text " no $quantity check on either side (false path),"
                } else {
                    append text " $quantity flat [figure_text $flat_rise $flat_fall], model [figure_text $model_rise $model_fall] ps (rise/fall),"
                }
            }
            lappend resets [string trimright $text ,]
            continue
        }

        set figures 0
        foreach quantity $quantities {
            lassign [dict get $flat_entry $quantity] direction flat_rise flat_fall flat_clocks
            lassign [dict get $model_entry $quantity] direction model_rise model_fall model_clocks
            foreach rf {rise fall} flat_value [list $flat_rise $flat_fall] model_value [list $model_rise $model_fall] {
                if {$flat_value eq "-" && $model_value eq "-"} continue
                incr figures
                if {$flat_value eq "-" || $model_value eq "-"} {
                    set side [expr {$flat_value eq "-" ? "model" : "flat block"}]
                    dict lappend findings [list $group "with an arc in one side only"] [list 0 "$name $quantity $rf in the $side"]
                    continue
                }
                dict incr compared $group
                set difference [pessimism $quantity $model_value $flat_value]
                set key [list $group $quantity]
                if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 0])} {
                    dict set worst $key [list $difference "$name $rf"]
                }
                if {abs($difference) > $bound} {
                    # Optimistic cases rank first, because they would hide a miss at the top.
                    set rank [expr {$difference < 0 ? 1e6 - $difference : $difference}]
                    dict lappend findings [list $group "over the $bound ps bound"] [list $rank \
                        [format "%+.1f ps at %s %s %s (model %.1f, flat %.1f)" $difference $name $quantity $rf $model_value $flat_value]]
                }
                if {$group eq "egress" && $direction eq "output"} {
                    foreach {label pattern} $egress_groups {
                        if {[regexp $pattern $name]} { dict lappend egress [list $label $quantity] [list $model_value $flat_value] }
                    }
                }
            }
            if {$flat_clocks ne "-" && $model_clocks ne "-" && $flat_clocks ne $model_clocks} {
                dict lappend findings [list $group "against another clock"] [list 0 "$name $quantity on $flat_clocks in the flat block, $model_clocks in the model"]
            }
        }
        if {!$figures} { lappend unconstrained $name }
    }

    # Interfaces
    puts "  model against flat in ps, positive where the model is the more pessimistic, bound $bound ps"
    puts [format "  %-12s %5s %9s %9s %9s %9s   %s" interface ports setup hold "c2o max" "c2o min" "largest at"]
    foreach group $interfaces {
        if {![dict exists $compared $group]} {
            miss "$corner: no figure compared on the $group interface"
            continue
        }
        set cells {}
        set largest {0 ""}
        foreach quantity $columns {
            if {[dict exists $worst [list $group $quantity]]} {
                set entry [dict get $worst [list $group $quantity]]
                lappend cells [format %+.1f [lindex $entry 0]]
                if {abs([lindex $entry 0]) >= abs([lindex $largest 0])} {
                    set largest [list [lindex $entry 0] "[lindex $entry 1] $quantity"]
                }
            } else {
                lappend cells -
            }
        }
        puts [format "  %-12s %5d %9s %9s %9s %9s   %s" $group [dict get $counts $group] {*}$cells [lindex $largest 1]]
    }

    # One line for each interface and kind of finding, with its largest case
    dict for {key cases} $findings {
        lassign $key group kind
        set ranked [lsort -real -decreasing -index 0 $cases]
        set count [llength $ranked]
        miss "$corner: $group, $count figure[expr {$count == 1 ? {} : {s}}] $kind, such as [lindex $ranked 0 1]"
    }

    # Egress clock-to-output
    puts "  egress clock-to-output in ps, $tag, model and flat"
    puts [format "  %-12s %15s %15s %15s %15s" output "model min" "flat min" "model max" "flat max"]
    foreach {label pattern} $egress_groups {
        set row {}
        foreach {quantity pick} {earliest min latest max} {
            set pairs [expr {[dict exists $egress [list $label $quantity]] ? [dict get $egress [list $label $quantity]] : {}}]
            foreach index {0 1} {
                set values [lmap pair $pairs { lindex $pair $index }]
                lappend row [expr {[llength $values] ? [format %.1f [tcl::mathfunc::$pick {*}$values]] : "-"}]
            }
        }
        puts [format "  %-12s %15s %15s %15s %15s" $label {*}$row]
    }

    # Ports without arcs
    puts "  not compared:"
    if {[llength $constants]} {
        puts "    [llength $constants] ports held constant in the flat block (case analysis or tie cells) and without arcs in the model:"
        print_names $constants
    }
    foreach line $resets { puts "    $line" }
    if {[llength $unconstrained]} {
        puts "    [llength $unconstrained] ports without an arc on either side:"
        print_names $unconstrained
    }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

puts ""
puts "run time [expr {[clock seconds] - $started}] s"
if {$misses} {
    puts "MODEL CHECK FAILED: $misses misses"
    exit 1
}
puts "MODEL CHECK PASSED"
