# Register cones of the RTL

set top $::env(CONE_TOP)
set work $::env(CONE_WORK)

# Read the level flat, with the macros as boxes
foreach lib $::env(CONE_MACRO_LIBS) {
    yosys read_liberty -lib $lib
}
set boxes {}
foreach box $::env(CONE_BOXES) {
    lappend boxes --blackboxed-module $box
}
yosys read_slang -D FUNCTIONAL --ignore-assertions {*}$boxes --top $top {*}$::env(CONE_FILES)
yosys hierarchy -top $top
yosys proc
yosys flatten

# Map arrays to one register a word, named by its index
yosys memory_collect
yosys memory_map
yosys opt_expr
yosys chformal -remove
yosys delete t:\$check t:\$print

# Name each register bit after its register, not after a wire that reads it
yosys setattr -set keep 1 t:\$*dff* %x:+\[Q\] t:* %d
yosys opt_clean
yosys dffunmap
yosys simplemap t:\$*dff* t:\$*dlatch* t:\$sr
yosys splitnets -ports
yosys setattr -set keep 1 t:\$_*DFF* %x:+\[Q\] t:* %d
yosys opt_clean -purge
yosys rename -wire t:\$_*DFF* t:\$_*DLATCH*
yosys setattr -unset keep w:*
yosys expose -evert-dff -sep :

# Keep the listed registers' next states and the inputs that they read
set handle [open $work/gate.targets]
set selection {}
while {[gets $handle name] >= 0} {
    if {$name ne ""} {
        lappend selection "o:[string map {\[ ? \] ?} $name]:d"
    }
}
close $handle
yosys select -set compared {*}$selection
yosys select -write $work/gold.outputs @compared
yosys select -set cone @compared %ci*
yosys delete -port o:* @compared %d
yosys delete -port i:* @cone %d
yosys opt_clean -purge
yosys select -write $work/gold.inputs i:*
yosys rename $top cone
yosys write_verilog -noexpr -noattr $work/in/gold.v
