# Slang hands the partitions' local constants on as parameters of the black boxes,
# and the timer can't read a parameterized instance of a Liberty cell. They are
# dropped here, since every partition is hardened with its own defaults.
foreach partition $::env(SYNTH_BLACKBOXES) {
  set dump $::env(OBJECTS_DIR)/blackbox_$partition.il
  tee -q -o $dump dump t:$partition
  set handle [open $dump]
  set text [read $handle]
  close $handle
  foreach name [lsort -unique [regexp -all -inline {parameter \\\S+} $text]] {
    setparam -unset [string range $name 11 end] t:$partition
  }
}
