# Points of the routed netlist that the replay marker cells connect to
# Each line: marker port, kind, and the RTL register, signal or term that the net must carry.
# A term is written over register bits: reg(), word(name, high, low), eq(), greater(), mux(), & | ~.
hb_valid[0]     register  u_cache.g_lane[0].u_lane.hb_valid
hb_valid[1]     register  u_cache.g_lane[1].u_lane.hb_valid
hb_maint[0]     register  u_cache.g_lane[0].u_lane.hb_op[27]
hb_maint[1]     register  u_cache.g_lane[1].u_lane.hb_op[27]
hb_advance[0]   signal    u_cache.g_lane[0].u_lane.hb_advance
hb_advance[1]   signal    u_cache.g_lane[1].u_lane.hb_advance
hb_hold[0]      signal    u_cache.u_resolve.hb_hold[0]
hb_hold[1]      signal    u_cache.u_resolve.hb_hold[1]
park[0]         signal    u_cache.u_resolve.park[0]
park[1]         signal    u_cache.u_resolve.park[1]
issue[0]        signal    u_cache.port_issue[0]
issue[1]        signal    u_cache.port_issue[1]
hb_set[0][7:0]  register  u_cache.g_lane[0].u_lane.hb_op[7:0]
hb_set[1][7:0]  register  u_cache.g_lane[1].u_lane.hb_op[7:0]
hb_age[0][7:0]  register  u_cache.g_lane[0].u_lane.hb_age[7:0]
hb_age[1][7:0]  register  u_cache.g_lane[1].u_lane.hb_age[7:0]
next_valid[0]   register  u_cache.u_port0.next_valid
next_valid[1]   register  u_cache.u_port1.next_valid
next_window[0]  register  u_cache.u_port0.next_window
next_window[1]  register  u_cache.u_port1.next_window
next_set[0][7:0] register u_cache.u_port0.next_line[7:0]
next_set[1][7:0] register u_cache.u_port1.next_line[7:0]
next_age[0][7:0] register u_cache.u_port0.next_age[7:0]
next_age[1][7:0] register u_cache.u_port1.next_age[7:0]
waiting[0]      register  u_cache.u_resolve.waiting[0]
waiting[1]      register  u_cache.u_resolve.waiting[1]
tr_ahead[0]     term      reg('u_cache.g_lane[1].u_lane.tr_valid') & eq(word('u_cache.g_lane[1].u_lane.tr_op', 7, 0), word('u_cache.g_lane[0].u_lane.hb_op', 7, 0)) & greater(word('u_cache.g_lane[1].u_lane.tr_age', 7, 0), word('u_cache.g_lane[0].u_lane.hb_age', 7, 0)) & ~mux(reg('u_cache.g_lane[1].u_lane.tr_op[27]'), reg('u_cache.u_resolve.waiting[1]'), reg('u_cache.u_resolve.waiting[2]'))
tr_ahead[1]     term      reg('u_cache.g_lane[0].u_lane.tr_valid') & eq(word('u_cache.g_lane[0].u_lane.tr_op', 7, 0), word('u_cache.g_lane[1].u_lane.hb_op', 7, 0)) & greater(word('u_cache.g_lane[0].u_lane.tr_age', 7, 0), word('u_cache.g_lane[1].u_lane.hb_age', 7, 0)) & ~mux(reg('u_cache.g_lane[0].u_lane.tr_op[27]'), reg('u_cache.u_resolve.waiting[0]'), reg('u_cache.u_resolve.waiting[2]'))
