# Layout tool commands that OpenROAD's command set lacks, behind the flow's
# own names. The flow sources this file; a flow on another layout tool gives
# the same procedures its own bodies.

# route_first NET LAYERS MAX_LENGTH: the routers keep NET on the layers
# LAYERS (FIRST-LAST) and within MAX_LENGTH um of wire, route it first and
# let it give way last.
proc route_first {net layers max_length} {
  set_net_routing -layers $layers -max_length $max_length $net
}

# build_clock_trees NETS LEAF_SINKS MAX_SKEW ?LEAD?: the tree builder builds a
# tree on each of NETS, at most LEAF_SINKS sinks a leaf and MAX_SKEW ns of
# skew; with LEAD 1 the latency set on a sink pin is built into the tree as
# skew (a pin with -0.4 arrives 0.4 ns early) and then removed. The cells
# that drive the registers come from clock_leaf_cells where it is set.
proc build_clock_trees {nets leaf_sinks max_skew {lead 0}} {
  set options [list -clk_nets $nets -sink_clustering_size $leaf_sinks -max_skew $max_skew]
  if {[info exists ::clock_leaf_cells]} {
    lappend options -sink_clustering_buffer $::clock_leaf_cells
  }
  if {$lead} {
    lappend options -latency_as_skew
  }
  clock_tree_synthesis {*}$options
}

# keep_to_layers NET LAYERS: the routers keep NET on the layers LAYERS
# (FIRST-LAST), pin access aside.
proc keep_to_layers {net layers} {
  set_net_routing -layers $layers $net
}

# wire_shapes NET: NET's wire, patches included, as {layer LAYER XMIN YMIN
# XMAX YMAX} and {via VIA X Y} items (LAYER and VIA database objects).
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list via $via {*}[$shape getViaXY]]
    } else {
      set box [$shape getBox]
      lappend shapes [list layer [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}
