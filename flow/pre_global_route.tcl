# Global route layers and capacity

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Port buffers
# Timing repair can take a port's buffer out, and the gated scan outputs never
# had one. Each input that meets logic directly gets a buffer ahead of the
# loads it reaches, and each output driven by logic one behind its driver.
set clock_ports {clk aclk scan_clk}
set port_buffers 0
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in $clock_ports} continue
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} continue
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} continue
        if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
        lappend loads $pin
    }
    if {[llength $loads]} {
        # A mode input such as scan_mode reaches gates all along an edge. It
        # is constant in every timing mode, so no later repair sees the slew
        # behind its buffer (370 ps at SS behind a BUFx2 in run 34).
        set buffer_cell [expr {[llength $loads] > 8 ? "BUFx4_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
        insert_buffer -buffer_cell $buffer_cell -buffer_name port_buffer -net_name port_buffer_net \
            -load_pins $loads
        incr port_buffers
    }
}
foreach port [get_ports -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} continue
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} continue
    set cell [get_cells -of_objects $drivers]
    if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} continue
    if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
    insert_buffer -net $net -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer -net_name port_buffer_net
    incr port_buffers

    # The buffer goes to the pin, so that the long wire lies on the inner
    # net, which repair can buffer, rather than on the port's own net.
    set buffer [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
    set pin_box [[[ord::get_db_block] findBTerm [get_full_name $port]] getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
}
puts "Port buffers put back: $port_buffers"
if {$port_buffers} {
    detailed_placement
}
