# ==========================================================================
# synth.tcl
# Synthesis of facade_fsd at the slow corner
# ==========================================================================
# Runs from the repository root, with the environment of tools/tools.mk.

set top        facade_fsd
set out_dir    $env(SYNTH_DIR)
set sdc_file   $env(SDC_FILE)
set threads    $env(THREADS)
set kit        $env(PDK_ROOT)/ihp-sg13g2/libs.ref

file mkdir $out_dir
set_thread_count $threads

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------
# The first Liberty file sets the units, so the SRAM view comes last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# Wire estimate from the process instead of the library wire load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Pads and scan flops stay out of mapping. The scan flops come in after the
# floorplan. Flops with Q_N have no scan twin in the swap table.
set_dont_use -quiet {
    sg13g2_IOPad*
    sg13g2_sdf*
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_dlygate*
    sg13g2_antennanp
    sg13g2_dfrbp_1
    sg13g2_dfrbp_2
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------
# design.json lists the files in order; a file list in RTL_FILES wins.
proc design_files {} {
    if {[info exists ::env(RTL_FILES)] && $::env(RTL_FILES) ne ""} {
        return $::env(RTL_FILES)
    }
    if {[file exists design.json]} {
        set channel [open design.json]
        set text [read $channel]
        close $channel
        if {[regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> body]} {
            return [regexp -all -inline {[^\s",]+} $body]
        }
    }
    return [lsort [glob rtl/*.sv]]
}

set files [design_files]
puts "synthesis sources: $files"
read_rtl -top $top {*}$files

# --------------------------------------------------------------------------
# Register policy
# --------------------------------------------------------------------------
# Registers keep their names and polarity so that the equivalence check
# pairs them with the RTL and the placement scripts find the lane slices.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# --------------------------------------------------------------------------
# Constraints and mapping
# --------------------------------------------------------------------------
set ::synthesis_run 1
read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc_file] $sdc_file

# --------------------------------------------------------------------------
# Clock gating
# --------------------------------------------------------------------------
# Register enables become test clock gates. Their SCE pins come out tied
# low, and the scan swap after the floorplan joins them to scan_en.
set_clock_gating -cells sg13g2_slgcp_1

synthesize -stages $out_dir/stages

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------
write_netlist $out_dir/$top.v
write_hints $out_dir/hints
write_register_record $out_dir/$top.registers.tsv
write_reference -findings $out_dir/reference.findings $out_dir/reference.v

report_results              > $out_dir/results.txt
report_cell_usage           > $out_dir/cell_usage.txt
report_checks -path_count 5 > $out_dir/paths.txt
report_estimate             > $out_dir/estimate.txt
