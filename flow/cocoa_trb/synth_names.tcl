# REGISTER ARRAYS
# read_slang gives every unpacked array as a memory. They are mapped to flops
# here, because synthesis would first widen a memory whose writes all use
# constant addresses into one word (ahead_set[0][63:0] in place of eight
# words of eight bits), and the flops would lose the RTL's names.
# The drain output's line and skid memories are shared first, which keeps
# their write logic as small as the later memory pass makes it.
memory_share trb_top_drain_output*
memory_collect
memory_map

# GRAY TIMESTAMP
# ts_gray[0] has the same next state as count[1], so opt_merge would fold the
# two flops into one. Both registers are kept to leave each under its own name.
setattr -set keep 1 {trb_top_timestamp*/t:$dff}

# STATE REGISTERS
# FSM extraction recodes u_ahb.state and u_arbiter.port_granted to one-hot
# flops under new names, so every register keeps the RTL's encoding.
setattr -set fsm_encoding \"none\" w:*
