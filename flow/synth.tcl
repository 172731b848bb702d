yosys -import

set top btu
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
set rtl_files $::env(RTL_FILES)
set hist_depth $::env(HIST_DEPTH)

# abc maps against the clk_core period of the functional constraints
set sdc [open constraints/btu_func.sdc]
regexp {create_clock -name clk_core -period ([0-9.]+)} [read $sdc] -> core_period
close $sdc

# clock gates, scan flops and the platform's excluded drive are never inferred
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*} {
    lappend dont_use -dont_use $cell
}

# area recipe with a delay target: without {D} abc ignores -D, and the first
# placement then met a 32-bit ripple incrementer 3.9 ns late. abc's delays
# carry no wire load, so the target is 60% of the clk_core period.
set abc_script "+strash;dch;map {D};topo;stime -c;upsize -c;dnsize -c"
set abc_delay_share 0.6

# per-unit size from a hierarchical pass
read_liberty -lib $cell_lib
read_liberty -lib $sram_lib
read_slang --keep-hierarchy -G HIST_DEPTH=$hist_depth --top $top {*}$rtl_files
hierarchy -check -top $top
chformal -remove
delete {t:$print}
synth -top $top
dfflibmap -liberty $cell_lib {*}$dont_use
abc -liberty $cell_lib {*}$dont_use
opt_clean -purge
tee -o $reports/synth_hierarchy.txt stat -liberty $cell_lib -liberty $sram_lib -top $top

# flat mapping
design -reset
read_liberty -lib $cell_lib
read_liberty -lib $sram_lib
read_slang -G HIST_DEPTH=$hist_depth --top $top {*}$rtl_files
hierarchy -check -top $top

# assertions are for simulation only
chformal -remove
delete {t:$print}

synth -top $top -flatten -run begin:fine
synth -top $top -flatten -run fine:check

# flop names follow their registers so that equivalence can match them
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero
abc -D [expr {round($core_period * 1000 * $abc_delay_share)}] -script $abc_script -liberty $cell_lib {*}$dont_use
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat -liberty $cell_lib -liberty $sram_lib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
