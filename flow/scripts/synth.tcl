# -----------------------------------------------------------------------------
# synth.tcl
# Yosys synthesis to ASAP7 standard cells
# -----------------------------------------------------------------------------

yosys -import
source $::env(FLOW_DIR)/scripts/kit.tcl
source $::env(SETTINGS)

set out    $::env(LEVEL_BUILD)
set libs   $::env(SYNTH_LIBS)
set macros [lmap name $macro_masters { string cat $::env(KIT_LIB) / $name .lib }]

# -----------------------------------------------------------------------------
# Read
# -----------------------------------------------------------------------------

# Cells and macros come in as black boxes, so instances of the ICG cell and of
# the SRAMs in the RTL survive untouched.
foreach lib [concat $libs $macros] {
  read_liberty -lib $lib
}
foreach name $partition_macros {
  read_liberty -lib $::env(KIT_LIB)/$name.lib
}

# Hardened partitions come in as black boxes, by the slow timing model of
# their placed layout
foreach name $black_boxes {
  read_liberty -lib $::env(BUILD_ROOT)/$name/views/${name}_ss.lib
}
set black_box_args [concat {*}[lmap module $black_boxes { list --blackboxed-module $module }]]
read_slang --threads $::env(THREADS) --top $top {*}$black_box_args {*}$::env(RTL_FILES)

# A black box keeps the local parameters of its module, which a netlist
# reader takes for overrides and its timing model lacks, so they are dropped
# from its instances before the hierarchy is checked.
foreach module $black_boxes {
  set dump [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}
hierarchy -check -top $top

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------

synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Registers are named after the signal they hold, for readable reports
yosys rename -wire -suffix _reg t:*DFF*

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------

set dont_use {}
foreach pattern $dont_use_cells {
  lappend dont_use -dont_use $pattern
}

dfflibmap -liberty $::env(SYNTH_DFF_LIB) {*}$dont_use
opt

setundef -zero

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load"
close $file

set liberty [concat {*}[lmap lib $libs { list -liberty $lib }]]
abc {*}$liberty {*}$dont_use -constr $constraints -D $clock_period

# -----------------------------------------------------------------------------
# Clean up
# -----------------------------------------------------------------------------

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
opt_clean -purge

tee -o $out/synth_check.txt check
check -assert -mapped
set stat_liberty [concat {*}[lmap lib [concat $libs $macros] { list -liberty $lib }]]
tee -o $out/synth_stat.txt stat {*}$stat_liberty

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
