# spare cells
# sourced by the placement stage after the first global placement, so that the
# clusters follow where the logic went and the spare flops join the scan chains.

proc spare_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# placed logic cells, as {x y} in database units
set spare_logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    lappend spare_logic [spare_center $inst]
}

# the clock tree later puts a buffer beside each SRAM clock pin, so a point just
# outside the macro's halo at each such pin is covered as well
set spare_margin [expr {round(($macro_halo + 3.0) * $dbu)}]
set spare_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [[$inst findITerm clk] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set macro [$inst getBBox]
    set edges [list \
        [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $spare_margin}] $y] \
        [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $spare_margin}] $y] \
        [list [expr {$y - [$macro yMin]}] $x [expr {[$macro yMin] - $spare_margin}]] \
        [list [expr {[$macro yMax] - $y}] $x [expr {[$macro yMax] + $spare_margin}]]]
    foreach edge [lsort -integer -index 0 $edges] {
        lassign $edge distance x y
        if {$x > [[$block getDieArea] xMin] && $x < [[$block getDieArea] xMax]
                && $y > [[$block getDieArea] yMin] && $y < [[$block getDieArea] yMax]} {
            lappend spare_pins [list $x $y]
            break
        }
    }
}

# cluster sites
# one site a grid square, at the logic cell nearest the square's centre, so that
# every site lies where cells can go. Squares with little logic are left to the
# coverage pass below.
set pitch [expr {round($spare_pitch * $dbu)}]
set die [$block getDieArea]
set squares {}
foreach point $spare_logic {
    lassign $point x y
    set column [expr {($x - [$die xMin]) / $pitch}]
    set row [expr {($y - [$die yMin]) / $pitch}]
    set square "$column,$row"
    set center_x [expr {[$die xMin] + $column * $pitch + $pitch / 2}]
    set center_y [expr {[$die yMin] + $row * $pitch + $pitch / 2}]
    set distance [expr {hypot($x - $center_x, $y - $center_y)}]
    dict incr square_count $square
    if {![dict exists $squares $square] || $distance < [lindex [dict get $squares $square] 0]} {
        dict set squares $square [list $distance $x $y]
    }
}
set least [expr {round($spare_square_fill * [llength $spare_logic] * $pitch * $pitch \
    / double([$die dx]) / [$die dy])}]
set sites {}
dict for {square entry} $squares {
    if {[dict get $square_count $square] >= $least} { lappend sites [lrange $entry 1 2] }
}

# coverage
# a site is added at the logic cell farthest from any site until every cell is
# within reach. The reach is kept below the limit of the plan, because
# legalization and later repair move and add cells.
set reach [expr {$spare_reach * $dbu}]
set logic_cells $spare_logic
lappend spare_logic {*}$spare_pins

# A scan port can lie far from the flops of its chain's domain, and repair then
# strings repeaters along the way, at the die edge first. Points along that
# way, along the edge and then straight to the domain's nearest flop, are
# covered within a shorter reach, because a cluster's centre lies a few um
# from its site. Such a point takes a site at the logic cell nearest it.
set domain_flops {clk {} hclk {}}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set flop_clock [clock_port $inst]
    if {[dict exists $domain_flops $flop_clock]} { dict lappend domain_flops $flop_clock [spare_center $inst] }
}
set port_points {}
set route_step [expr {round($spare_port_reach * $dbu / 2)}]
foreach {chain_domain domain_chains} [list clk $clk_chains hclk $hclk_chains] {
    foreach chain $domain_chains {
        foreach port_name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
            set box [[$block findBTerm $port_name] getBBox]
            set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
            lassign [lindex [lsort -real -index 1 [lmap point [dict get $domain_flops $chain_domain] {
                lassign $point x y
                list $point [expr {abs($x - $port_x) + abs($y - $port_y)}]
            }]] 0 0] flop_x flop_y
            set route_direction [expr {$flop_x > $port_x ? 1 : -1}]
            for {set x $port_x} {abs($x - $flop_x) > $route_step} {incr x [expr {$route_direction * $route_step}]} {
                lappend port_points [list $x $port_y]
            }
            set route_direction [expr {$flop_y > $port_y ? 1 : -1}]
            for {set y $port_y} {abs($y - $flop_y) > $route_step} {incr y [expr {$route_direction * $route_step}]} {
                lappend port_points [list $flop_x $y]
            }
        }
    }
}
set first_port [llength $spare_logic]
lappend spare_logic {*}$port_points
set nearest [lmap point $spare_logic { expr {1e12} }]
proc spare_update_nearest {site} {
    global spare_logic nearest
    lassign $site site_x site_y
    set updated {}
    foreach point $spare_logic distance $nearest {
        lassign $point x y
        lappend updated [expr {min($distance, hypot($x - $site_x, $y - $site_y))}]
    }
    set nearest $updated
}
foreach site $sites { spare_update_nearest $site }
set port_reach [expr {$spare_port_reach * $dbu}]
while {1} {
    set excess [lmap distance $nearest limit [lrepeat [llength $nearest] $reach] {
        expr {$distance - $limit}
    }]
    for {set index $first_port} {$index < [llength $nearest]} {incr index} {
        lset excess $index [expr {[lindex $nearest $index] - $port_reach}]
    }
    set worst [tcl::mathfunc::max {*}$excess]
    if {$worst <= 0} break
    set index [lsearch -exact -real $excess $worst]
    set site [lindex $spare_logic $index]
    if {$index >= $first_port} {
        lassign $site port_x port_y
        set site [lindex [lsort -real -index 1 [lmap point $logic_cells {
            lassign $point x y
            list $point [expr {hypot($x - $port_x, $y - $port_y)}]
        }]] 0 0]
    }
    lappend sites $site
    spare_update_nearest $site
    if {$index >= $first_port && [lindex $nearest $index] > $port_reach} { lset nearest $index 0.0 }
}
set sites [lsort -integer -index 0 [lsort -integer -index 1 $sites]]
puts [format "spares: %d cluster sites, farthest logic cell or pin %.1f um from a site" \
    [llength $sites] [expr {[tcl::mathfunc::max {*}$nearest] / $dbu}]]

# clock domain of each site's flops
# the sites nearest the flops of the fabric clock take hclk
set hclk_x 0.0
set hclk_y 0.0
set hclk_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    if {[clock_port $inst] ne "hclk"} continue
    lassign [spare_center $inst] x y
    set hclk_x [expr {$hclk_x + $x}]
    set hclk_y [expr {$hclk_y + $y}]
    incr hclk_count
}
set hclk_x [expr {$hclk_x / $hclk_count}]
set hclk_y [expr {$hclk_y / $hclk_count}]
set by_distance [lsort -real -index 1 [lmap site $sites {
    lassign $site x y
    list $site [expr {hypot($x - $hclk_x, $y - $hclk_y)}]
}]]
set hclk_sites [lmap entry [lrange $by_distance 0 [expr {$spare_hclk_clusters - 1}]] { lindex $entry 0 }]

# a clk cluster beside each unit of spare_clk_beside. The register block sits by
# the bridge, whose nearest sites take hclk, so a change of a register's logic
# would otherwise take flip-flops from a cluster across the die. A unit with no
# clk site within the distance gets one more site, at its clk flop nearest the
# centre of its clk flops.
foreach {unit distance} $spare_clk_beside {
    set unit_flops {}
    foreach inst [$block getInsts] {
        if {![string match "${unit}.*" [$inst getName]]} continue
        if {![[$inst getMaster] isSequential] || [clock_port $inst] ne "clk"} continue
        lappend unit_flops [spare_center $inst]
    }
    if {[llength $unit_flops] == 0} { error "spares: $unit has no clk flip-flop" }
    set unit_x [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $unit_flops { lindex $point 0 }]]] / [llength $unit_flops]}]
    set unit_y [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $unit_flops { lindex $point 1 }]]] / [llength $unit_flops]}]
    set nearest_clk 1e12
    foreach site $sites {
        if {$site in $hclk_sites} continue
        lassign $site x y
        set nearest_clk [expr {min($nearest_clk, hypot($x - $unit_x, $y - $unit_y))}]
    }
    if {$nearest_clk <= $distance * $dbu} {
        puts [format "spares: %s has a clk site %.1f um from the centre of its clk flops" $unit [expr {$nearest_clk / $dbu}]]
        continue
    }
    set site [lindex [lsort -real -index 1 [lmap point $unit_flops {
        lassign $point x y
        list $point [expr {hypot($x - $unit_x, $y - $unit_y)}]
    }]] 0 0]
    lappend sites $site
    puts [format "spares: %s had its nearest clk site %.1f um from the centre of its clk flops, a clk site is added at (%.1f, %.1f) um" \
        $unit [expr {$nearest_clk / $dbu}] [expr {double([lindex $site 0]) / $dbu}] [expr {double([lindex $site 1]) / $dbu}]]
}

# rows by height, for the orientation of each placed spare
set site_width 0
set row_height 0
foreach row [$block getRows] {
    set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
}
set row_origin_y [tcl::mathfunc::min {*}[array names row_orient]]

set clock_nets [dict create clk [[$block findBTerm clk] getNet] hclk [[$block findBTerm hclk] getNet]]
set scan_enable [[$block findBTerm scan_en] getNet]
set cluster_width 0
set spare_mix_masters {}
foreach {kind master count} $spare_mix {
    dict set spare_mix_masters $kind $master
    incr cluster_width [expr {$count * [[$db findMaster $master] getWidth]}]
}
set row_fill [expr {$cluster_width / $spare_rows}]

# inputs on the cluster's own tie cells, each tie cell with a bounded fanout
proc spare_tie {cluster level} {
    upvar ties ties tie_loads tie_loads members members x x y y
    global block db row_orient spare_tie_high spare_tie_low spare_tie_fanout
    if {[dict exists $ties $level]} {
        set net [dict get $ties $level]
        if {[dict get $tie_loads [$net getName]] < $spare_tie_fanout} {
            dict incr tie_loads [$net getName]
            return $net
        }
    }
    set master [$db findMaster [expr {$level eq "high" ? $spare_tie_high : $spare_tie_low}]]
    set kind [expr {$level eq "high" ? "tiehi" : "tielo"}]
    set number 0
    while {[$block findInst "${cluster}_${kind}_$number"] ne "NULL"} { incr number }
    set tie [odb::dbInst_create $block $master "${cluster}_${kind}_$number"]
    if {[info exists row_orient($y)]} { $tie setOrient $row_orient($y) }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    incr x [$master getWidth]
    set net [odb::dbNet_create $block "${cluster}_${kind}_${number}_net"]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    lappend members $tie
    dict set ties $level $net
    dict set tie_loads [$net getName] 1
    return $net
}

set spare_insts {}
set kind_totals {}
set index 0
foreach site $sites {
    set cluster [format "spare_c%02d" $index]
    set flop_domain [expr {$site in $hclk_sites ? "hclk" : "clk"}]
    lassign $site site_x site_y

    # cells of the cluster, packed in rows around the site
    set first_row [expr {$row_origin_y + (($site_y - $row_origin_y) / $row_height - $spare_rows / 2) * $row_height}]
    set left [expr {$site_x - $row_fill / 2}]
    set left [expr {[$die xMin] + (($left - [$die xMin]) / $site_width) * $site_width}]
    set x $left
    set y $first_row
    set ties {}
    set tie_loads {}
    set members {}
    foreach {kind master count} $spare_mix {
        for {set number 0} {$number < $count} {incr number} {
            set inst [odb::dbInst_create $block [$db findMaster $master] "${cluster}_${kind}_$number"]
            if {$x - $left >= $row_fill} {
                set x $left
                incr y $row_height
            }
            set orient R0
            if {[info exists row_orient($y)]} { set orient $row_orient($y) }
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [[$inst getMaster] getWidth]
            lappend members $inst
            dict incr kind_totals $kind
        }
    }

    foreach inst $members {
        set kind [lindex [split [string range [$inst getName] [string length $cluster] end] _] 1]
        if {$kind eq "dff"} {
            [$inst findITerm D] connect [spare_tie $cluster low]
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm CLK] connect [dict get $clock_nets $flop_domain]
            continue
        }
        set level [expr {[dict exists $spare_tie_level $kind] ? [dict get $spare_tie_level $kind] : "low"}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect [spare_tie $cluster $level] }
        }
    }

    # a dont_touch net takes no new pin, so the ties are set once the cluster is wired
    foreach inst $members {
        if {[[$inst getMaster] getName] eq [dict get $spare_mix_masters dff]} continue
        $inst setDoNotTouch 1
    }
    foreach name [dict keys $tie_loads] { [$block findNet $name] setDoNotTouch 1 }
    foreach inst $members {
        if {[string match TIE* [[$inst getMaster] getName]]} {
            dict incr kind_totals [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "tiehi" : "tielo"}]
        }
    }
    lappend spare_insts {*}$members
    puts [format "spares: %s at (%.1f, %.1f) um, %d cells, flops on %s" $cluster \
        [expr {double($site_x) / $dbu}] [expr {double($site_y) / $dbu}] [llength $members] $flop_domain]
    incr index
}
puts "spares: [llength $spare_insts] cells in $index clusters, [join [lmap {kind count} $kind_totals { string cat $count " " $kind }] {, }]"
