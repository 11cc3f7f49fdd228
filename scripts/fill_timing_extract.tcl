# Extraction with the metal fill

source [file join [file dirname [info script]] .. flow setup.tcl]

set layout [environment_value RSS_IN build/flow/6_finish.def]
set shapes_file [environment_value RSS_FILL ""]
set fill_layers [environment_value RSS_FILL_LAYERS {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}]
set origins [environment_value RSS_FILL_ORIGINS {kit own}]
set rules [environment_value RSS_RULES $platform_dir/rcx_patterns.rules]
set scales [environment_value RSS_SCALES ""]
set stem [environment_value RSS_OUT build/fill_timing/none]
set_thread_count [environment_value RSS_THREADS 2]

proc fail {message} {
  puts "Extract: FAIL $message"
  exit 1
}

# Check the inputs
set inputs [concat [list $layout $rules $technology_lef] $cell_lefs]
if {$shapes_file ne ""} {
  lappend inputs $shapes_file
}
foreach path $inputs {
  if {![file readable $path]} {
    fail "missing $path"
  }
}

# Read the layout
# The DEF is read, as sign-off reads it, so that any extractor that takes
# OpenROAD's commands can run this script.
read_lef $technology_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $layout
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "Extract: read $layout"

# Add the fill as one grounded net
# Floating tiles couple less than a grounded plate does, so grounding every
# tile gives the most capacitance that the fill can add.
if {$shapes_file ne ""} {
  set scale [expr {[$block getDbUnitsPerMicron] / 1000.0}]
  set net [odb::dbNet_create $block rss_metal_fill]
  $net setSpecial
  $net setSigType GROUND
  set wire [odb::dbSWire_create $net ROUTED]
  foreach name $fill_layers {
    set layer($name) [$tech findLayer $name]
    if {$layer($name) eq "NULL"} {
      fail "no layer $name in $technology_lef"
    }
    set added($name) 0
  }
  set listing [open $shapes_file]
  set number 0
  while {[gets $listing line] >= 0} {
    incr number
    if {![regexp {^(\w+) (-?\d+) (-?\d+) (-?\d+) (-?\d+) (kit|own)$} $line -> name left bottom right top origin]} {
      fail "unparsed line $number of $shapes_file: $line"
    }
    if {![info exists layer($name)] || [lsearch -exact $origins $origin] < 0} {
      continue
    }
    odb::dbSBox_create $wire $layer($name) \
      [expr {round($left * $scale)}] [expr {round($bottom * $scale)}] \
      [expr {round($right * $scale)}] [expr {round($top * $scale)}] FILLWIRE
    incr added($name)
  }
  close $listing

  # Check the count of each layer
  # The project's own fill covers only some layers, so a layer may lack it
  # when that origin is taken alone.
  set total 0
  foreach name $fill_layers {
    puts "Extract: $name $added($name) fill rectangles of origin [join $origins { and }] added"
    if {$added($name) == 0 && [llength $origins] > 1} {
      fail "no $name fill in $shapes_file"
    }
    incr total $added($name)
  }
  if {$total == 0} {
    fail "no fill of origin [join $origins { and }] on [join $fill_layers {, }] in $shapes_file"
  }
}

# Extract with the sign-off rules
define_process_corner -ext_model_index 0 rss
extract_parasitics -ext_model_file $rules
write_spef $stem.spef
puts "Extract: wrote $stem.spef with the rules of $rules"

# Scale the capacitance of each corner
# The extraction writes capacitance in pF. Each corner gets a copy whose
# unit is that corner's share of a pF, as sign-off scales its own.
set spef [open $stem.spef]
set text [read $spef]
close $spef
if {[regexp -all -line {^\*C_UNIT 1 PF$} $text] != 1} {
  fail "$stem.spef does not give its capacitance in one line *C_UNIT 1 PF"
}
foreach {corner factor} $scales {
  regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" scaled
  set copy [open $stem.$corner.spef w]
  puts -nonewline $copy $scaled
  close $copy
  puts "Extract: wrote $stem.$corner.spef with capacitance times $factor"
}
