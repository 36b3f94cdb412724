# -----------------------------------------------------------------------------
# scan_swap.tcl    plain flops to scan flops, clock gates to scan_en
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl

open_stage pdn

set db    [ord::get_db]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Scan enable net
# -----------------------------------------------------------------------------

set scan_en_port [$block findBTerm scan_en]
set scan_en_net  [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en_net
}

# -----------------------------------------------------------------------------
# Flops
# -----------------------------------------------------------------------------

# Synchronizer stages stay plain: a scan mux there would add a path into the
# first stage and the chain could end on it.
proc is_excluded {name} {
    foreach part [split $name ./] {
        foreach pattern $::scan_excluded {
            if {[string match $pattern $part]} { return 1 }
        }
    }
    return 0
}

set swapped  0
set excluded 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge size vt]} continue
    set name [$inst getName]
    if {[is_excluded $name]} {
        incr excluded
        continue
    }

    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }

    $inst rename ${name}__plain
    set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt] $name]
    odb::dbInst_destroy $inst
    foreach pin {D CLK QN} {
        if {[dict exists $nets $pin]} { [$scan findITerm $pin] connect [dict get $nets $pin] }
    }
    [$scan findITerm SE] connect $scan_en_net
    incr swapped
}
puts "scan swap: $swapped flops swapped, $excluded synchronizer flops kept plain"

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# A gate whose test pin is open or tied takes scan_en, so shift clocks pass.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test [$inst findITerm SE]
    set net  [$test getNet]
    if {$net eq $scan_en_net} continue
    if {$net ne "NULL"} { $test disconnect }
    $test connect $scan_en_net
    incr gates
}
puts "scan swap: $gates clock gates joined to scan_en"

# Swapped flops are new instances, so their supply pins join the grid here.
global_connect

save_stage scan
