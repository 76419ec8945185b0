# Scan flop swap

source [file join [file dirname [info script]] load.tcl]

# Swap by odb, ahead of the power grid, after which the kit's own scan
# replacement crashes. Each flop keeps its name, so that sign-off and the
# equivalence check still pair it with the RTL register.
set scan_twin {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no scan_en net"
}

# Find every flop first, since the swap changes the instance list
set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set swapped 0
foreach inst $flops {
    set name [$inst getName]
    set twin [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]

    # Note the flop's connections and remove it
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    # Put the twin in its place, scan input on its own data until stitching
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    if {[dict exists $pins Q]} {
        [$scan_flop findITerm SCD] connect [dict get $pins Q]
    }
    incr swapped
}

# A flop left without a twin would break a chain
set unscanned 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master] || [string match sg13g2_dl* $master]} {
        puts "scan_swap: no scan twin for [$inst getName] ($master)"
        incr unscanned
    }
}
puts "scan_swap: $swapped flops swapped, $unscanned left"
if {$unscanned} {
    error "scan_swap: $unscanned flops have no scan twin"
}

write_db $level_dir/scan_swap.odb
