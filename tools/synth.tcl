# ============================================================================
# synth.tcl
# gatesyn script: RTL to ASAP7 gates
# ============================================================================
# Words: TOP FILE_LIST SDC OUT_DIR [flat|units]

lassign $argv top file_list sdc_file out_dir hierarchy
if {$hierarchy eq ""} {
    set hierarchy flat
}
file mkdir $out_dir

set_thread_count 4

# ============================================================================
# Libraries
# ============================================================================

# SYNTH_LIBS (tools.mk) holds the SS Liberty of every flavour, LVT first,
# with the macros last.
read_liberty {*}$::env(SYNTH_LIBS)

set lef_dir $::env(ASAP7_DIR)/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
                  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
                  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
                  {*}[lmap macro $::env(MACRO_NAMES) {string cat $lef_dir/$macro.lef}]

# ============================================================================
# Cells
# ============================================================================

# The platform's bars, kept here so that synthesis and layout agree
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# DFFHQx4 has no scan twin. Flops come from the first flavour alone.
set_dont_use {DFFHQx4_ASAP7_75t_* *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL}

# ============================================================================
# Sources
# ============================================================================

# One path a line, with // comments and +incdir+DIR, counted from the list's
# own folder.
set list_dir [file dirname $file_list]
set include_dirs {}
set sources {}
set list_file [open $file_list]
set list_text [read $list_file]
close $list_file
foreach line [split $list_text "\n"] {
    regsub {//.*$} $line "" line
    foreach word $line {
        if {[string match +incdir+* $word]} {
            lappend include_dirs -include [file join $list_dir [string range $word 8 end]]
        } else {
            lappend sources [file join $list_dir $word]
        }
    }
}

read_rtl -top $top {*}$include_dirs {*}$sources

# ============================================================================
# Design rules
# ============================================================================

# Registers keep their names, polarity and twins (the TCLK divider and its
# phase copy are equal flops), so that equivalence checks can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# For counts by unit, every module stays a group of its own, still optimized
# across its borders.
if {$hierarchy eq "units"} {
    set_keep_hierarchy -all -across
}

# ============================================================================
# Constraints and build
# ============================================================================

read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated clock gates stay, also one whose enable turns out constant
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "clock gates kept: [llength $clock_gates]"
set_dont_touch $clock_gates

synthesize -stages $out_dir/stages

# ============================================================================
# Results
# ============================================================================

write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/$top.registers.tsv

report_results                  > $out_dir/$top.results
report_cell_usage               > $out_dir/$top.stat
report_estimate -path_count 4   > $out_dir/$top.estimate
report_checks -path_count 40    > $out_dir/$top.paths
report_check_types -violators   > $out_dir/$top.checks
report_self_check               > $out_dir/$top.proof
