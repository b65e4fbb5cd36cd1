# ============================================================================
# 1_synth.tcl: flat synthesis to sky130_fd_sc_hd
# ============================================================================
yosys -import
source flow/dpi_classifier/setup.tcl
package require json

file mkdir $build_dir $report_dir

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set manifest [open $rtl_manifest]
set files [dict get [json::json2dict [read $manifest]] files]
close $manifest
if {[info exists ::env(RTL_FILES)]} {
    set files $::env(RTL_FILES)
}

set dont_use {}
foreach pattern $dont_use_cells {
    lappend dont_use -dont_use $pattern
}

read_liberty -overwrite -setattr liberty_cell -lib $corner_lib(slow) $sram_lib
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top $design {*}$files
setattr -unset init
hierarchy -check -top $design

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# -noabc keeps the carry chains for the Kogge-Stone map below; the stock
# ripple adders of the fine pass are too slow at the slow corner.
synth -flatten -top $design -run :fine -noabc -extra-map $lcu_map
synth -top $design -run fine: -noabc -extra-map $lcu_map

chformal -remove
delete t:\$print
opt -purge

# Register names for equivalence and scan
splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
dfflibmap -liberty $corner_lib(slow) {*}$dont_use
opt
setundef -zero

set constraints $build_dir/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $stream "set_load 5"
close $stream
abc -script $abc_script -liberty $corner_lib(slow) {*}$dont_use \
    -constr $constraints -D $synth_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO
insbuf -buf $port_buffer A X

# ----------------------------------------------------------------------------
# Checks and netlist
# ----------------------------------------------------------------------------
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat -liberty $corner_lib(slow) -liberty $sram_lib

write_verilog -noattr -noexpr -nohex -nodec $synth_netlist
