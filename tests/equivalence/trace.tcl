set mutants $::env(MUTANTS)
set number $::env(NUMBER)
set source_file $::env(SOURCE)
set patched $::env(PATCHED)
set work $::env(WORK)

# the draw's mutated design with its selector tied to one mutant
set source [open $mutants/mutated.v]
set text [read $source]
close $source
set start [string first "module signoff_select" $text]
if {$start < 0 || ![regexp {^module signoff_select\(output \[(\d+):0\] on\);} [string range $text $start end] match high]} {
  error "no mutant selector in $mutants/mutated.v"
}
set target [open $work/mutated_selected.v w]
puts $target [string range $text 0 [expr {$start - 1}]]
puts $target "module signoff_select(output \[$high:0\] on);"
if {$number eq "none"} {
  puts $target "  assign on = '0;"
} else {
  puts $target "  assign on = [expr {$high + 1}]'(1) << $number;"
}
puts $target "endmodule"
close $target

# the selected mutant's own gate in the draw
regexp {signoff_select signoff_select \(\s*\.on\((\S+)\)} $text match selector
set record [open $work/selected.txt w]
foreach line [split $text "\n"] {
  if {[string first "$selector\[$number\]" $line] >= 0} {
    puts $record [string trim $line]
  }
}
close $record

yosys read_verilog -sv -lib $mutants/boxes.v
yosys read_verilog -sv $work/mutated_selected.v
yosys hierarchy -top slb
yosys proc
yosys flatten
yosys rename slb gate
yosys design -stash gate

# The sources with the patched file are read by the draw's own script, from the folder that this
# runs in rather than the draw's source folder.
set source [open $mutants/read_slang.ys]
set lines [split [read $source] "\n"]
close $source
foreach line $lines {
  if {$line eq "" || [string match "write_json *" $line]} {
    continue
  }
  if {[string match "read_slang *" $line]} {
    if {![regexp " (\\S*)[string map {. \\.} $source_file] " $line match prefix]} {
      error "the draw does not read $source_file"
    }
    set length [string length $prefix]
    set words {}
    foreach word [split $line " "] {
      if {$length > 0 && [string match "-I$prefix*" $word]} {
        set word "-I[string range $word [expr {$length + 2}] end]"
      } elseif {$length > 0 && [string match "$prefix*" $word]} {
        set word [string range $word $length end]
      }
      if {$word eq $source_file} {
        set word $patched
      }
      lappend words $word
    }
    set line [join $words " "]
  }
  yosys $line
}
yosys rename slb gold
yosys design -copy-from gate -as gate gate

# Macros and clock gate cells are cut out of both versions. Their inputs are compared as outputs
# and their outputs become shared inputs, which is sound because the outputs of such a cell follow
# from the history of its inputs.
foreach module {gold gate} {
  yosys cd $module
  yosys memory_collect
  yosys memory_map
  yosys opt_clean
  yosys expose -evert t:fakeram* t:ICG*
  yosys cd ..
}

# clocks stay inputs, so the registers of both versions sample the same edges from a start of zeros
yosys miter -equiv -flatten gold gate miter
yosys hierarchy -top miter
yosys setundef -zero -init
yosys clk2fflogic
yosys techmap
yosys setundef -undriven -zero
yosys opt -fast
yosys abc -g AND
yosys opt_clean
yosys write_aiger -zinit $work/miter.aig
