# ==============================================================================
# port_buffers.tcl    A buffer between each switching port and the logic
# ==============================================================================

# Sign-off wants a buffer or an inverter between every port that switches and
# the logic behind it. Timing repair may fold the one that placement put there
# into the gate that it drives (run Q2: pt0_in_valid then drove a nand2), so
# each stage that repairs timing calls keep_port_buffers after the repair. An
# input port whose net reaches any other cell, and an output port driven by
# any other cell, gets a buffer of PORT_BUFFER right behind the net's driver,
# which takes every load of the net. Clock ports, which the tree builder
# buffers, and the constant ports of STATIC_PORTS are left as they are.
# Antenna diodes are no logic. The new cells still need legalisation.

proc port_buffer_master {inst} {
  regexp {__(clk)?(buf|inv|diode)_\d+$} [[$inst getMaster] getName]
}

proc keep_port_buffers {} {
  set block [ord::get_db_block]
  if {[[ord::get_db] findMaster $::env(PORT_BUFFER)] eq "NULL"} {
    utl::error FLW 984 "port buffer $::env(PORT_BUFFER) is not in the libraries"
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  set added 0
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"
        || $port in $clock_ports || $port in $::env(STATIC_PORTS)} {
      continue
    }
    # An input's loads, or an output's driver, must all be buffers.
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "INPUT" : "OUTPUT"}]
    set unbuffered 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq $direction && ![port_buffer_master [$iterm getInst]]} {
        set unbuffered 1
      }
    }
    if {!$unbuffered} {
      continue
    }
    set sta_net [get_nets -of_objects [get_ports $port]]
    set name port_buffer_[regsub -all {[^A-Za-z0-9_]} $port _]
    if {$direction eq "INPUT"} {
      set loads [get_pins -of_objects $sta_net -filter "direction == input"]
      set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins $loads \
                    -buffer_name $name -net_name ${name}_net]
    } else {
      set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net $sta_net \
                    -buffer_name $name -net_name ${name}_net]
    }
    utl::info FLW 985 "port $port had no buffer: [get_full_name $buffer] inserted"
    incr added
  }
  utl::info FLW 986 "$added port buffers inserted"
  return $added
}
