# SETUP PATH CLASSES
# A path goes into the first class that fits it, from its start and its end.
set classes {shim_request port buffer_macro_in descriptor_in regfile_in regfile_read buffer_read
  descriptor_read extract delineate fifo register_port encode other scan}

proc master_of {pin} {
  return [get_property [$pin instance] ref_name]
}

proc path_class {end start} {
  if {[$start is_top_level_port]} {
    if {[string match shim_request* [get_full_name $start]]} {
      return shim_request
    }
    return port
  }
  if {[$end is_top_level_port]} {
    return port
  }
  switch -- [master_of $end] {
    fakeram_256x64 { return buffer_macro_in }
    fakeram7_64x28 { return descriptor_in }
    fakeregfile_32x46 { return regfile_in }
  }
  switch -- [master_of $start] {
    fakeregfile_32x46 { return regfile_read }
    fakeram_256x64 { return buffer_read }
    fakeram7_64x28 { return descriptor_read }
  }
  set name [get_full_name $end]
  foreach {prefix class} {u_extract. extract u_delineate. delineate u_input_fifo. fifo u_regs. register_port
      u_encode. encode} {
    if {[string first $prefix $name] == 0} {
      return $class
    }
  }
  return other
}
