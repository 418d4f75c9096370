source [file join [file dirname [info script]] backend_settings.tcl]
lassign [split $signal_layers -] bottom_layer top_layer
if {$::env(METAL_ECO_TOP_LAYER) ne ""} { set top_layer $::env(METAL_ECO_TOP_LAYER) }
set name $::env(METAL_ECO_ROUTE)
set route_report $reports/6_2_route_$name.rpt
file mkdir $reports
file delete $route_report $results/6_2_routed_$name.def

# The scratch session reads a DEF. Reading the database here has crashed the
# router.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $results/$::env(METAL_ECO_ROUTE_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

set handle [open $results/$::env(METAL_ECO_ROUTE_NETS)]
set listed [split [string trim [read $handle]] \n]
close $handle

# The router routes anew every net with wire above its top layer. A listed
# net with wire above the top layer is held in this pass and written out, so
# that a later pass up to the signal layers' top completes it where it lies.
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]

proc wire_top {net} {
    set wire [$net getWire]
    set top 0
    if {$wire eq "NULL"} { return $top }
    $::walker begin $wire
    while {[$::walker next $::shape]} {
        if {[$::shape isVia]} {
            set via [$::shape getTechVia]
            if {$via eq "NULL"} { set via [$::shape getVia] }
            set level [[$via getTopLayer] getRoutingLevel]
        } else {
            set level [[$::shape getTechLayer] getRoutingLevel]
        }
        set top [expr {max($top, $level)}]
    }
    return $top
}

set routed {}
set upper {}
foreach net_name $listed {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        puts "metal eco: listed net $net_name is not in the DEF"
        exit 1
    }
    if {[wire_top $net] > $top_level} {
        lappend upper $net_name
    } else {
        lappend routed $net_name
    }
}
foreach {file nets} [list 6_2_nets_$name.txt $routed 6_2_upper_$name.txt $upper] {
    set handle [open $results/$file w]
    if {[llength $nets]} { puts $handle [join $nets \n] }
    close $handle
}

# other nets held as special wiring
# The router moves neighbours and clock trunks on an incremental route,
# whatever their wire type. Special wiring is only an obstacle to it, so
# every net but those routed here is turned into special wiring, shape by
# shape. The routed nets keep their wires: the router completes them and cuts
# the branches to pins that they lost.
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $routed} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set box [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "metal eco: $held nets held as special wiring, [llength $routed] to route up to $top_layer, [llength $upper] left for a later pass"

# listed nets
set_routing_layers -signal $bottom_layer-$top_layer
dict for {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }
if {[catch {global_route -congestion_report_file $reports/6_2_congestion_$name.rpt} message]} {
    tee -file $route_report -quiet [list puts "global route up to $top_layer stopped: $message"]
    exit 1
}
set antennas [check_antennas -report_file $reports/6_2_antenna_global_$name.rpt]
if {$antennas} { repair_antennas -jumper_only }

set started [clock seconds]
if {[catch {detailed_route -output_drc $reports/6_2_drc_$name.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1} message]} {
    tee -file $route_report -quiet [list puts "detailed route up to $top_layer stopped: $message"]
    exit 1
}
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/6_2_antenna_$name.rpt]
tee -file $route_report -quiet [list puts "[llength $routed] nets up to $top_layer, [llength $upper] left: [expr {[clock seconds] - $started}] s, $violations violations, $antennas antenna violations"]
if {$violations || $antennas} {
    exit 1
}
write_def $results/6_2_routed_$name.def
