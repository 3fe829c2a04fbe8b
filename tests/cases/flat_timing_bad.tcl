# The data wire into one core register of the partition made 1.5 ns longer,
# for the flat timing check to report a setup miss on cclk at that register.
set data_pins {}
foreach pin [sta::all_registers -data_pins] {
    lappend data_pins [get_full_name $pin]
}
foreach name [lsort $data_pins] {
    if {[string match u_alloc.*/D $name]} {
        set planted $name
        break
    }
}
set net [get_nets -of_objects [get_pins $planted]]
set driver [get_pins -of_objects $net -filter "direction == output"]
set_assigned_delay -net -from $driver -to [get_pins $planted] 1500.0
puts "planted: $planted"
