# Top constraints, power analysis

# Take the functional mode's drivers, loads and held scan pins, then remove
# its clocks. A clock in the SDC would set the toggle rate of every pin on its
# free tree from its period, in place of the simulated activity, and give the
# tree ideal edges, so a stopped jtag_tck would still be charged at 25 MHz.
source [file join [file dirname [info script]] func.sdc]
delete_clock [all_clocks]
