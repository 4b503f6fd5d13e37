# RESET TREES
# Sourced by the legal placement stage before its repair, where FLOW_RESET_TREE is 1. Each reset leaves its
# synchronizer through the test-mode mux (u_*_reset.u_bypass.u_cell), whose output reaches every register of its
# domain. Left to the repair, that net became a chain of buffers, so the last registers saw the reset 4.7 ns after the
# mux. Here each such net gets a tree instead: its loads are split by place into clusters of at most eight (the
# library's fanout limit), each cluster gets a buffer at its centre, and the buffers' inputs are clustered again
# until the mux drives eight or fewer. Every register then sits the same number of buffers behind the mux.

set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set reset_fanout 8
set reset_leaf_cell sg13g2_buf_4
set reset_trunk_cell sg13g2_buf_8
set reset_root_cell sg13g2_buf_16

# The place of a pin, in microns
proc reset_pin_place {pin} {
  global dbu
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Splits a list of {pin x y} into count clusters of near equal size, cutting across the wider side each time
proc reset_split {items count} {
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$x_span >= $y_span ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  set first_count [expr {$count / 2}]
  set cut [expr {round([llength $items] * double($first_count) / $count)}]
  return [concat [reset_split [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [reset_split [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

proc reset_tree {mux_name tree_name} {
  global reset_fanout reset_leaf_cell reset_trunk_cell reset_root_cell
  set mux [get_cells -quiet $mux_name]
  if {[llength $mux] != 1} {
    puts "FLOW-ERROR: no reset mux $mux_name"
    exit 1
  }
  set root [get_nets -of_objects [get_pins -of_objects $mux -filter "direction == output"]]

  # Synthesis and the earlier stages left buffers behind the mux. They are taken out first, so that the mux drives
  # every load of its reset.
  set old_buffers {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match sg13g2_buf_* [get_property [get_lib_cells -of_objects $cell] name]]} {
        lappend old_buffers [get_full_name $cell]
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  if {[llength $old_buffers] > 0} {
    remove_buffers [get_cells $old_buffers]
  }
  set loads [get_pins -quiet -of_objects $root -filter "direction == input"]
  set sinks [llength $loads]
  set level 0
  set buffers 0
  while {[llength $loads] > $reset_fanout} {
    set items [lmap pin $loads { list $pin {*}[reset_pin_place $pin] }]
    set count [expr {([llength $items] + $reset_fanout - 1) / $reset_fanout}]
    set cell [expr {$level == 0 ? $reset_leaf_cell : $reset_trunk_cell}]
    set next {}
    set index 0
    foreach cluster [reset_split $items $count] {
      set pins [lmap item $cluster { lindex $item 0 }]
      set x [expr {[tcl::mathop::+ {*}[lmap item $cluster { lindex $item 1 }]] / [llength $cluster]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $cluster { lindex $item 2 }]] / [llength $cluster]}]
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name ${tree_name}_${level}_$index -net_name ${tree_name}_${level}_$index]
      set buffer_name [expr {[catch {$buffer getName} name] ? [get_full_name $buffer] : $name}]
      lappend next [get_pins -of_objects [get_cells $buffer_name] -filter "direction == input"]
      incr index
      incr buffers
    }
    set loads [concat {*}$next]
    incr level
  }

  # A strong root beside the mux drives the top of the tree
  lassign [reset_pin_place [get_pins -of_objects $mux -filter "direction == output"]] x y
  set buffer [insert_buffer -buffer_cell $reset_root_cell -net [get_full_name $root] -location [list $x $y] \
    -buffer_name ${tree_name}_root -net_name ${tree_name}_root]
  incr buffers

  # The repair may neither resize nor rebuffer the tree, so every register stays the same count of buffers deep
  set tree_nets [list [get_nets -of_objects [get_pins -of_objects $mux -filter "direction == output"]]]
  set tree_buffers 0
  while {[llength $tree_nets] > 0} {
    set net [lindex $tree_nets 0]
    set tree_nets [lrange $tree_nets 1 end]
    set_dont_touch $net
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match ${tree_name}_* [get_full_name $cell]]} {
        set_dont_touch $cell
        incr tree_buffers
        lappend tree_nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  if {$tree_buffers != $buffers} {
    puts "FLOW-ERROR: reset tree $tree_name reaches $tree_buffers of its $buffers buffers"
    exit 1
  }
  puts "FLOW: reset tree $tree_name from $mux_name: [llength $old_buffers] buffers taken out, $sinks loads,\
    $level levels and a root, $buffers buffers"
}

reset_tree {u_acq_reset.u_bypass.u_cell} reset_acq
reset_tree {u_disp_reset.u_bypass.u_cell} reset_disp
