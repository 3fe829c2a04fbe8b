set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# FLOPS
# The kit has no scan flop with an asynchronous reset, so those stay, and
# so do the stages of rau_sync2, which synthesis marked, so that no chain
# passes through a synchronizer.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
        continue
    }
    set name [$inst getName]
    if {[string match *_sync2 $name]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    $scan setLocation {*}$location
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops swapped, $kept synchronizer flops kept"

# CLOCK GATES
# Synthesis tied the gates' SE low; in shift they must pass the clock.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq "NULL" || $net eq $scan_enable} {
        continue
    }
    set tied 0
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {$tied} {
        $enable disconnect
        $enable connect $scan_enable
        incr gates
    }
}
puts "scan swap: $gates clock gates moved onto scan_en"
