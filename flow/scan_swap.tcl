# ============================================================================
# scan_swap.tcl   Scan flip-flops in place of the plain ones
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 3_taps

set enable_net [[[block] findBTerm $scan_enable] getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create [block] $scan_enable]
    [[block] findBTerm $scan_enable] connect $enable_net
}

# The twin has the same D, CLK and QN, and with SE low it takes D exactly as
# the plain flop does. The cell is rebuilt under its own name, because the
# database swaps only masters with the same pins. Each SI is tied to its own
# QN until the chains are stitched after placement, which keeps the pin
# legal without drawing the cells together.
set swapped 0
set kept    {}
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp $scan_flop $master -> drive flavour]} {
        if {[regexp {^(DFF|SDF)} $master]} {
            dict incr kept $master
        }
        continue
    }
    set twin [[ord::get_db] findMaster [format $scan_twin $drive $flavour]]
    if {$twin eq "NULL"} {
        error "no scan twin for $master"
    }

    set name     [$inst getName]
    set location [$inst getLocation]
    set status   [$inst getPlacementStatus]
    set orient   [$inst getOrient]
    set nets {}
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [block] ${name}_$pin]
        }
        dict set nets $pin $net
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create [block] $twin $name]
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
}

global_connect

puts "Scan swap: $swapped flip-flops swapped"
dict for {master count} $kept {
    puts "Scan swap: $count $master left as they are"
}

save_stage 4_scan_swap
