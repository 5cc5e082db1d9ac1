# Clock gate views for scan shift

# Writes a copy of a kit Liberty file into dir with the test-enable
# condition taken off the clock gates' falling clock arc, and returns its
# path. With that condition on the arc, holding ENA or SE at 1 makes it
# the only enabled arc and disables the default one, so the timer passes
# no rising edge through the gate and the registers behind it go untimed.
# The arc's tables are kept as they are.
proc clock_gate_liberty {path dir} {
  file mkdir $dir
  set copy [file join $dir [file tail $path]]
  set handle [open $path]
  set text [read $handle]
  close $handle

  set gates [regexp -all {\n\s*cell\s*\(\s*ICG[^)]*\)\s*\{} $text]
  set pattern {(timing \(\) \{\s*related_pin : "CLK";\s*sdf_cond : "[^"]*";\s*timing_sense : positive_unate;\s*timing_type : combinational_fall;)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";}
  set arcs [regsub -all $pattern $text {\1} text]
  if {$gates == 0 || $arcs != $gates} {
    error "clock_gate_liberty: $arcs conditional falling arcs for $gates clock gates in $path"
  }

  # Write under a temporary name first, so that a parallel session never reads a part
  set partial $copy.[pid]
  set handle [open $partial w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $partial $copy
  puts "clock_gate_liberty: $arcs clock gate arcs without their condition in $copy"
  return $copy
}
