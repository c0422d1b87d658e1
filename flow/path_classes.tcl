# Worst setup slack at the slow corner by path class, for the stage reports

proc class_paths {args} {
  return [find_timing_paths {*}$args -path_delay max -corner slow -group_path_count 20000 \
    -endpoint_path_count 1 -slack_max 1e6]
}

proc report_path_classes {file} {
  set banks [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"]
  set data_banks {}
  set mask_banks {}
  foreach bank $banks {
    if {[string match *g_mask_bank* [get_full_name $bank]]} {
      lappend mask_banks $bank
    } else {
      lappend data_banks $bank
    }
  }
  set read_pins [get_pins -of_objects $banks -filter "name =~ raddr_in* || name == ren_in"]
  set write_pins [get_pins -of_objects $banks -filter "name =~ waddr_in* || name =~ wdata_in* || name =~ wmask_in* || name == wen_in"]
  set mask_write_pins [get_pins -of_objects $mask_banks -filter "name =~ waddr_in* || name =~ wdata_in* || name =~ wmask_in* || name == wen_in"]
  set registers [all_registers -edge_triggered]
  set west_in [get_ports -filter "direction == input" {st_* lk_*}]
  set east_in [get_ports -filter "direction == input" {dr_* ack_*}]
  set west_out [get_ports -filter "direction == output" {st_* fw_*}]
  set east_out [get_ports -filter "direction == output" dr_*]

  # Each class: name, then the arguments that select its paths
  set classes [list \
    "selection loop" [list -from [get_cells u_drain_select.eligible_q*] -to [get_cells u_drain_select.*]] \
    "drain control" [list -to [get_cells u_drain_select.*]] \
    "entry table and age matrix" [list -to [get_cells {u_entry_table.* u_age_matrix.*}]] \
    "store in and merge decision" [list -to [get_cells u_store_in.*]] \
    "forward stage 2" [list -to [get_cells u_lookup.stage2_*]] \
    "forward stage 1 and 3 registers" [list -to [get_cells {u_lookup.stage1_* u_lookup.stage3_*}]] \
    "bank read address" [list -to $read_pins] \
    "bank write from registers" [list -from $registers -to $write_pins] \
    "lk_ to mask bank write" [list -from [get_ports lk_*] -to $mask_write_pins] \
    "bank output to west registers" [list -from $banks -to [get_cells u_forward_out.*]] \
    "bank output to east registers" [list -from $banks -to [get_cells u_drain_out.*]] \
    "st_ and lk_ inputs" [list -from $west_in] \
    "dr_ and ack_ inputs" [list -from $east_in] \
    "st_ and fw_ outputs" [list -to $west_out] \
    "dr_ outputs" [list -to $east_out] \
    "CSR counters" [list -to [get_cells u_csr.counters*]] \
    "AXI4-Lite (axi_clk)" [list -to [get_clocks axi_clk]] \
    "all paths" {} \
  ]

  set out [open $file w]
  puts $out [format "%-34s %10s %10s" "class" "worst ps" "failing"]
  foreach {name selection} $classes {
    set worst ""
    set failing 0
    foreach path [class_paths {*}$selection] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      if {$slack < 0} { incr failing }
    }
    if {$worst eq ""} {
      puts $out [format "%-34s %10s %10s" $name "no paths" "-"]
    } else {
      puts $out [format "%-34s %10.1f %10d" $name $worst $failing]
    }
  }
  close $out
}
