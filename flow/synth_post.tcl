# Scan enable of the synthesized clock gates, then the sign-off netlist
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
set moved 0

# Yosys ties SCE of the gates it maps low, which would stop scan shift
# through their registers, so each one is moved to scan_en.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set pin [$inst findITerm SCE]
  set tie [$pin getNet]
  if {$tie eq $scan_en} {
    continue
  }
  $pin disconnect
  $pin connect $scan_en
  incr moved

  # Drop the tie cell once nothing else uses it
  if {[llength [$tie getITerms]] == 1} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie
  }
}
puts "synth_post: $moved clock gates moved to scan_en"

set leftover 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [[$inst findITerm SCE] getNet] ne $scan_en} {
    incr leftover
  }
}
if {$leftover} {
  error "synth_post: $leftover clock gates still have SCE off scan_en"
}

write_verilog $::env(RESULTS_DIR)/synth.v
