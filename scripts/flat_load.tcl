#-------------------------------------------------------------------------------
# flat_load.tcl
# Libraries, netlists and parasitics of the flat top
#-------------------------------------------------------------------------------

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "missing input $path"
  }
  return $path
}

#-------------------------------------------------------------------------------
# Libraries
#-------------------------------------------------------------------------------

set memories {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256 fakeram_256x64}

proc load_libraries {corner out} {
  suppress_msg 1212

  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set liberty_copy $out/liberty
  file mkdir $liberty_copy

  foreach vt {LVT RVT SLVT} {
    foreach part [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                    OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      read_liberty [need_file $lib_dir/asap7sc7p5t_$part]
    }

    # The kit's ICG gives its falling arc a condition that also disables the
    # default arc, so a gate held open by SE passes no rising edge and its
    # registers go untimed in scan shift. A run-time copy drops the condition.
    set sequential $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set source [open [need_file $sequential]]
    set text [read $source]
    close $source
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set copy [open $liberty_copy/[file tail $sequential] w]
    puts -nonewline $copy $text
    close $copy
    read_liberty $liberty_copy/[file tail $sequential]
  }

  # Memories have a typical view only. The SDC derates them by 10%.
  foreach memory $::memories {
    read_liberty [need_file $lib_dir/$memory.lib]
  }
}

#-------------------------------------------------------------------------------
# Netlists and parasitics
#-------------------------------------------------------------------------------

# Returns the slice instances, sorted
proc load_netlists {top_dir slice_dir} {
  read_verilog [need_file $top_dir/layout/final.v]
  read_verilog [need_file $slice_dir/layout/final.v]
  link_design cre_top
  return [lsort [lmap cell [get_cells -filter "ref_name == cre_slice" *] { get_full_name $cell }]]
}

# Each SPEF names its own divider. A flat layout with a slash in a name gets
# a bar in its place, which the reader must be told.
proc read_parasitics {file args} {
  set source [open $file]
  set divider /
  while {[gets $source line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $source
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

# The top's SPEF must be read first. A boundary net that it names replaces
# the wires that a slice's SPEF has already given the same flat net.
proc load_parasitics {top_dir slice_dir corner slices} {
  read_parasitics [need_file $top_dir/parasitics/$corner.spef]
  foreach slice $slices {
    read_parasitics [need_file $slice_dir/parasitics/$corner.spef] -path $slice
  }
}
