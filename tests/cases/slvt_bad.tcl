# Every RVT cell of the database swapped to its SLVT twin, which takes the
# partition to about half SLVT, for the SLVT share check to reject.
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin] && [set master [$db findMaster $twin]] ne "NULL"} {
        $inst swapMaster $master
        incr swapped
    }
}
puts "slvt_bad: $swapped cells swapped to SLVT"
