# Kit Liberty as sign-off reads it

# The kit's clock gates carry their falling CLK-to-GCLK arc under a condition that, with the gate
# held open in shift mode, disables the default arc too, so the shift clocks would start at the
# gates. Sign-off reads a copy without that condition, and so do the flow's sessions that time
# shift mode and the hand-off's, since the SDC helper ranks the registers by their clock arrival.
proc mended_liberty {file folder} {
  if {![string match *_SEQ_* [file tail $file]]} { return $file }
  set in [open $file]
  set text [read $in]
  close $in
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$count} { return $file }
  file mkdir $folder
  set mended $folder/[file tail $file]
  set out [open $mended w]
  puts -nonewline $out $text
  close $out
  return $mended
}
