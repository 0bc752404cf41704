yosys -import

set out_dir [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/rmsc"}]
file mkdir $out_dir

# LIBRARIES
# Flops and clock gates are LVT, and logic is mapped to LVT and RVT. SLVT is
# left to timing repair in the flow.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set logic_libs {}
foreach vt {LVT RVT} {
  lappend logic_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
set macro_libs {}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_128x64} {
  lappend macro_libs $lib_dir/$macro.lib
}

set stat_args {}
foreach lib [concat $seq_lib $logic_libs $macro_libs] {
  read_liberty -lib $lib
  lappend stat_args -liberty $lib
}

# DON'T-USE LIST
# This replaces the platform's list, which bars every xp cell. DFFHQx4 has no
# scan twin, scan flops and clock gates come only from the scan swap and the
# wrappers, and the weakest cells are left out.
set dont_use {
  DFFHQx4_* DFFLQ* SDF* ICG* DFFASR* DHL* DLL*
  HB* CKINVDC* *xp2_* *xp25_* *xp33_*
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# READ AND ELABORATE
# The RTL's own CNN_CHANNELS stands unless a trial sets it.
set parameter_args {}
if {[info exists ::env(CNN_CHANNELS)]} {
  lappend parameter_args -G CNN_CHANNELS=$::env(CNN_CHANNELS)
}
read_slang --keep-hierarchy --top rmsc {*}$parameter_args {*}$::env(RTL_FILES)
hierarchy -check -top rmsc

# KEPT COPIES
# The window registers one copy of the tile parity for each gradient term
# (see the specification's pipeline section). Equal registers would be merged
# into one again, so the copies are kept apart.
yosys proc
select -set parity_copies w:s4_parity_copy %ci1 c:* %i
select -assert-min 1 @parity_copies
setattr -set keep 1 @parity_copies

# COARSE SYNTHESIS
synth -top rmsc -booth -run :fine
design -save coarse

# CELL MAPPING
# Flops are renamed after the register they hold before mapping, so that the
# equivalence check pairs them by name.
proc map_cells {} {
  global seq_lib logic_libs dont_use_args
  synth -top rmsc -noabc -run fine:check
  splitnets
  yosys rename -wire t:*DFF*
  dfflibmap -liberty $seq_lib {*}$dont_use_args
  opt -purge
  setundef -zero
  set lib_args {}
  foreach lib $logic_libs {
    lappend lib_args -liberty $lib
  }
  abc -D 1000 {*}$lib_args {*}$dont_use_args
  splitnets
  opt_clean -purge
  hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
  insbuf -buf BUFx2_ASAP7_75t_L A Y
}

# UNIT SIZES
# Each unit is mapped on its own first, which gives the count per unit. The
# netlist itself comes from the flat run below.
map_cells
tee -q -o $out_dir/synth_stat_units.txt stat {*}$stat_args

# FLAT NETLIST
design -load coarse
flatten
opt -full
map_cells
check -assert -mapped
tee -q -o $out_dir/synth_check.txt check
tee -q -o $out_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
