# ============================================================================
# rtl_gates.tcl
# gatesyn script: RTL in generic gates for eqcheck
# ============================================================================
# Words: TOP FILE_LIST GATES_FILE BOX_MODULES LIBS THREADS

lassign $argv top file_list gates_file box_modules libs threads

set_thread_count $threads
read_liberty {*}$libs

# ============================================================================
# Sources
# ============================================================================

# One path a line, with // comments and +incdir+DIR, counted from the list's
# own folder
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

set box_options {}
foreach module $box_modules {
    lappend box_options -blackbox $module
}

# Each value that the text leaves open is fixed as the design is read, by
# rule and not by what suits the logic around it, so that two texts that
# agree there are lowered alike.
read_rtl -top $top -undefined fixed {*}$box_options {*}$include_dirs {*}$sources

# ============================================================================
# Registers
# ============================================================================

# Every register keeps its RTL name and value, so the check can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ============================================================================
# Lowering
# ============================================================================

# Words are blasted into gates and left unmapped
synthesize -dump blast=$gates_file -stop_after blast
