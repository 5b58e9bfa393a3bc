# ----------------------------------------------------------------------------
# eco1_setup.tcl  ECO 1 settings and shared procedures
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

if {[info exists ::env(PNR_THREADS)]} {
  set_thread_count $::env(PNR_THREADS)
}

# ---------------------------------------------------------------- Settings ---
# Setup repair aims at the margin that release 1.0 reached, as the router's
# own extraction reads it (37.6 ps at SS, 45.1 ps at sign-off), so that paths
# the ECO leaves alone are not touched. Hold repair aims 0.6 ps over 1.0's
# 8.9 ps at FF, because sign-off read the shift paths beside new flops that
# much lower than the router's extraction did.
set eco_start            $::env(PNR_ECO_START)
set eco_patch            $::env(PNR_ECO_PATCH)
set eco_setup_margin     37.5
set eco_hold_margin      9.5

# A later ECO on another database gives its own margins
# (PNR_ECO_SETUP_MARGIN, PNR_ECO_HOLD_MARGIN, in ps).
foreach {variable name} {PNR_ECO_SETUP_MARGIN eco_setup_margin PNR_ECO_HOLD_MARGIN eco_hold_margin} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set $name $::env($variable)
  }
}
set eco_place_passes     40
set eco_net_sample       40

# ---------------------------------------------------------------- Patch ---
# One record a line, fields apart by blanks. Names hold brackets and
# dollar signs, so fields are split, never evaluated.
proc read_patch {path} {
  set file [open $path]
  set records {}
  while {[gets $file line] >= 0} {
    if {$line ne "" && ![string match #* $line]} {
      lappend records [regexp -all -inline {\S+} $line]
    }
  }
  close $file
  return $records
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

# ----------------------------------------------------------- Touched nets ---
# Every net whose pins change is remembered by name, and its wire is taken
# up at the end of the stage, so that the router draws it again.
set touched {}

proc touch {net} {
  lappend ::touched [$net getName]
}

# Nets of the scan enable tree are kept from repair, and odb refuses new
# pins on them unless the flag is lifted for the moment.
proc join_net {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  $net setDoNotTouch $kept
  touch $net
  return $old
}

proc take_up_wires {} {
  set count 0
  foreach name [lsort -unique $::touched] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "ECO: wires taken up on $count nets"
  set ::touched {}
}

# --------------------------------------------------------------- Queries ---
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Only the given cells move, while every other cell keeps its site
proc legalize {movable} {
  set keep [dict create]
  foreach inst $movable {
    dict set keep [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $keep [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
