# Clock wires on M5

# The platform's estimate for clock nets is 51 ohm/um, and the tree's trunk
# is routed on M5 at 19 ohm/um.
set_wire_rc -clock -layer M5

# Stronger clock gates
# The RTL instantiates ICGx1 (RVT). Each gate drives a branch of the tree,
# so it becomes an LVT ICGx2 in place, which has the same pins and size
# class.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
        incr swapped
    }
}
utl::info FLW 960 "clock: $swapped clock gates now ICGx2_ASAP7_75t_L"
