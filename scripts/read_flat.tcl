# Flat design with parasitics

proc stop {message} {
  puts "$::tag: FAIL $message"
  exit 1
}

# check inputs
set inputs [concat $::env(SMU_LIBS) $::env(SMU_PARTITION_NETLIST) $::env(SMU_TOP_NETLIST) \
  $::env(SMU_PARTITION_SPEF) $::env(SMU_TOP_SPEF) $::env(SMU_SDC_FILE)]
foreach file $inputs {
  if {![file readable $file]} { stop "$file can't be read" }
}

# read the cells of this corner
foreach lib $::env(SMU_LIBS) {
  read_liberty $lib
}

# Link from Liberty alone, so that every partition stays a module of its own
# and its parasitics can be read under its instance name.
read_verilog $::env(SMU_PARTITION_NETLIST)
read_verilog $::env(SMU_TOP_NETLIST)
if {![link_design -no_black_boxes smu]} { stop "a cell of the netlists is in no Liberty file" }
puts "$::tag: linked smu, [sta::network_leaf_instance_count] leaf cells"

# find the partitions
set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "smu_partition"} { lappend partitions [get_full_name $cell] }
}
if {![llength $partitions]} { stop "the top holds no smu_partition" }
foreach partition $partitions {
  set count [llength [get_cells $partition/*]]
  if {!$count} { stop "$partition is empty" }
  puts "$::tag: $partition holds $count cells"
}

# Read the parasitics of the top and of each partition, and stop at any pin
# or node that the netlists lack.
with_output_to_variable text {
  read_spef $::env(SMU_TOP_SPEF)
  foreach partition $partitions {
    read_spef -path $partition $::env(SMU_PARTITION_SPEF)
  }
}
set warnings [regexp -all -inline -line {^\[WARNING .*$} $text]
if {[llength $warnings]} {
  puts [join [lrange $warnings 0 9] "\n"]
  stop "[llength $warnings] warnings while reading the parasitics"
}
puts "$::tag: read the parasitics of smu and of [llength $partitions] partitions"

# count unannotated drivers
with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  stop "report_parasitic_annotation gave no counts"
}
set annotation_limit $::env(SMU_UNANNOTATED_LIMIT)

# The spare cells' outputs are open by design, so they drive no wire.
with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
set spares [llength [regexp -all -inline -line {^\s*(?:\S+/)?spare_\d+_\S+$} $listing]]
set unannotated [expr {$unannotated - $spares}]
puts "$::tag: $unannotated unannotated and $partial partly annotated drivers (limit $annotation_limit), $spares open spare outputs apart"
if {$unannotated < 0} {
  stop "the unannotated drivers could not be told apart from the spare outputs"
}
if {$unannotated + $partial > $annotation_limit} {
  puts [join [lrange [split $listing "\n"] 0 20] "\n"]
  stop "[expr {$unannotated + $partial}] drivers lack parasitics, more than $annotation_limit"
}

# Read the constraints as after the tree, so that the port budgets count from it.
set ::clock_tree_built 1
read_sdc $::env(SMU_SDC_FILE)
set_propagated_clock [all_clocks]
foreach name {clk_core clk_axil clk_pix jtag_tck} {
  if {![llength [get_clocks -quiet $name]]} { stop "the constraints define no clock $name" }
  if {![info exists at($name)]} { stop "the constraints gave no port reference for $name" }
  set index [lsearch -exact $at($name) -reference_pin]
  if {$index < 0} { stop "the port budgets of $name count from the ideal clock" }
  puts "$::tag: $name port budgets count from [get_full_name [lindex $at($name) $index+1]]"
}
