# The clock wire to one core register of the partition made 5 ns longer, for
# the clock tree measure to report that register as the latest sink and the
# core clock as a miss.
set clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
    lappend clock_pins [get_full_name $pin]
}
foreach name [lsort $clock_pins] {
    if {[string match u_alloc.* $name]} {
        set planted $name
        break
    }
}
set net [get_nets -of_objects [get_pins $planted]]
# Before the tree the clock port itself drives the register.
set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
if {[llength $driver] != 1} {
    set driver [get_ports -of_objects $net]
}
set_assigned_delay -net -from $driver -to [get_pins $planted] 5000.0
puts "planted: $planted"
