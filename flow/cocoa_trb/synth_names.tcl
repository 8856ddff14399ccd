# REGISTER ARRAYS
# read_slang gives every unpacked array as a memory. They are mapped to flops
# here, because synthesis would first widen a memory whose writes all use
# constant addresses into one word (ahead_set[0][63:0] in place of eight
# words of eight bits), and the flops would lose the RTL's names. The drain
# output's memories are shared first, which keeps their write logic as small
# as the later memory pass makes it and adds no copy of the read pointers.
memory_share trb_top_drain_output*
memory_collect
memory_map

# EQUAL REGISTERS
# opt_merge folds flops with the same next state into one, and the others
# lose their names: ts_gray[0] and count[1], limit_after at equal k + j,
# the pairs' select_b and slot_valid[3]. These flops are kept instead.
setattr -set keep 1 {trb_top_timestamp*/t:$dff} {trb_top_write_pointer*/t:$dff} \
  {trb_top_pair*/t:$dff} {trb_top_arbiter*/t:$dff}

# STATE REGISTERS
# FSM extraction recodes u_ahb.state and u_arbiter.port_granted to one-hot
# flops under new names, so every register keeps the RTL's encoding.
setattr -set fsm_encoding \"none\" w:*
