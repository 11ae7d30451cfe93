yosys -import

set platform $::env(PLATFORM_DIR)
set out $::env(OUT_DIR)
set period $::env(CLOCK_PERIOD)

# SLOW CORNER LIBRARIES
set liberty_files {}
foreach vt {R L} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend liberty_files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz]
  }
  lappend liberty_files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set macro_files [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_256x256.lib]

# The x4 flops have no scan twin. DFFHQN flops are swapped to SDFH after the floorplan.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

foreach lib [concat $liberty_files $macro_files] {
  read_liberty -lib $lib
}

# ELABORATE
read_slang --top pfc_top {*}$::env(RTL_FILES)
hierarchy -check -top pfc_top

# REGISTER ARRAYS
# Unpacked arrays of registers are mapped to flops one word each before the memory passes
# can widen them or fold their output registers into read ports. Each flop then keeps the
# name of its array element (kept_bucket[2][5]), which the register-by-register comparison
# with the RTL needs.
yosys proc
opt_clean
memory_collect
memory_map

# GENERIC SYNTHESIS
synth -top pfc_top -flatten -noabc

# REGISTER NAMES
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt_clean -purge

# MAPPING
dfflibmap -liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib {*}$dont_use_args
opt

set abc_args {}
foreach lib $liberty_files { lappend abc_args -liberty $lib }
abc {*}$abc_args {*}$dont_use_args -D $period

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
setundef -zero
splitnets
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_R A Y

# REPORTS
tee -o $out/1_synth_stat.txt stat {*}$abc_args
check -assert

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
write_rtlil $out/1_synth.il
