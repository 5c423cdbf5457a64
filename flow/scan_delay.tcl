# Scan enable delay

# Hold back scan_en right after its pad. In the shift mode its tree reached
# the test-enable pins nearest the pad about 1.0 ns before clk reached their
# flops, and the func-mode repair never sees it, since func holds scan_en at
# 0. One chain at the root delays every branch, and the shift period leaves
# setup 17 ns to spare.
if {[info exists scan_enable_delay] && [llength $scan_enable_delay] > 0} {
  set block [ord::get_db_block]
  lassign [split $scan_enable_pin /] pad_name pad_pin
  set pad_output [[$block findInst $pad_name] findITerm $pad_pin]
  set tree [$pad_output getNet]
  $pad_output disconnect
  set upstream [odb::dbNet_create $block scan_en_delay_0]
  $pad_output connect $upstream
  set count [llength $scan_enable_delay]
  for {set index 0} {$index < $count} {incr index} {
    set master [[ord::get_db] findMaster [lindex $scan_enable_delay $index]]
    set cell [odb::dbInst_create $block $master scan_en_delay_cell_$index]
    [$cell findITerm A] connect $upstream
    if {$index == $count - 1} {
      [$cell findITerm X] connect $tree
    } else {
      set upstream [odb::dbNet_create $block scan_en_delay_[expr {$index + 1}]]
      [$cell findITerm X] connect $upstream
    }
    $cell setDoNotTouch 1
  }
  puts "Scan enable delayed by $count cells: $scan_enable_delay"
}
