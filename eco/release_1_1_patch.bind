# Where each port of eco/release_1_1_patch.sv meets release 1.0.1's layout (DEF MD5 3f90ca090c784c55ccf9a1e523a5136b).
# Written by hand from that layout's netlist. A logic net of the layout is named as the layout names it,
# beside the RTL signal of release 1.0.1 that it carries. Each was found by simulating the layout's nets
# and a synthesis of release 1.0.1's RTL that kept those signals on the same 8,192 random register
# values (with partners of the writer's comparisons made equal), taking the one net, or the first of
# its copies, with the signal's values; that search is not part of this repository. What shows the
# binding right is make functional-patch: the generator's simulation of the patched netlist against
# release 1.1's synthesized netlist, and the equivalence checker's proof of the two.
#
# port                 kind   target                       RTL signal of release 1.0.1
#   net NAME / net ~NAME: a net of the layout (~: its complement, through a new inverter)
#   q REG: the output of the layout's register REG; d REG: that register's data input, which the patch drives
#   dold REG: what drove REG's data input in release 1.0.1; old NET: what drove NET in release 1.0.1
#   drive NET: the patch drives NET for all its loads; load CELL/PIN: the patch drives that pin alone
#   flop NAME RTLNAME SIBLING: the patch's register NAME is RTLNAME, clocked and reset as SIBLING

# slice decoder 0
fullness_phase[0]      net   _005426_                     u_entropy.fullness_phase
fetched_words[17:0]    q     gen_slice[0].u_slice.u_entropy.fetched_bits[23:6]
slice_words[17:0]      q     gen_slice[0].u_slice.u_input.slice_words[17:0]
slice_base_word[17:0]  q     gen_slice[0].u_slice.u_demux.slice_base_word[17:0]
held_mark_d_old[17:0]  dold  gen_slice[0].u_slice.u_entropy.held[22:5]          held.mark
held_mark_d[17:0]      d     gen_slice[0].u_slice.u_entropy.held[22:5]
group_take[0]          net   _032917_                     u_reconstruct.group_take
queue_tail[2:0]        q     gen_slice[0].u_slice.u_reconstruct.queue_tail[2:0]
queue_head[2:0]        q     gen_slice[0].u_slice.u_reconstruct.queue_head[2:0]
consume[0]             net   ~_083064_                    u_reconstruct.consume
r_enable[0]            net   ~_083044_                    u_reconstruct: advance && p_valid
write_branch[0]        net   _058978_                     u_lines: search_fresh && !(idle && hit_any) && held_valid && !held_discard && writer_ready
lost_mode[0]           q     gen_slice[0].u_slice.u_lines.lost_mode
held_mark[17:0]        q     gen_slice[0].u_slice.u_lines.held_mark[17:0]
verified_words[17:0]   q     gen_slice[0].u_slice.u_input.verified_words[17:0]
failure_valid[0]       q     gen_slice[0].u_slice.u_input.failure_valid
failure_word[17:0]     q     gen_slice[0].u_slice.u_input.failure_word[17:0]
held_trigger_old[0]    old   _058979_                     u_lines.held_trigger
held_trigger[0]        drive _058979_
record_trigger[0]      net   _033127_                     u_lines.record_trigger
decode_write_old[0]    old   _070733_                     u_lines.decode_write
decode_write[0]        drive _070733_
decode_write_old[1]    old   _070733_                     (one copy in this slice)
trigger_old[0]         load  _180015_/B2                     the failure pop's trigger input
pixel_valid[0]         q     gen_slice[0].u_slice.u_reconstruct.r_pending
pixel_ready[0]         net   _083039_                     u_lines.pixel_ready, after the patch
flop gen_slice[0].held_overrun_e   gen_slice[0].u_slice.u_entropy.held_overrun        gen_slice[0].u_slice.u_entropy.held[5]
flop gen_slice[0].queue_overrun[0] gen_slice[0].u_slice.u_reconstruct.queue_overrun[0] gen_slice[0].u_slice.u_reconstruct.p_mark[0]
flop gen_slice[0].queue_overrun[1] gen_slice[0].u_slice.u_reconstruct.queue_overrun[1] gen_slice[0].u_slice.u_reconstruct.p_mark[0]
flop gen_slice[0].queue_overrun[2] gen_slice[0].u_slice.u_reconstruct.queue_overrun[2] gen_slice[0].u_slice.u_reconstruct.p_mark[0]
flop gen_slice[0].queue_overrun[3] gen_slice[0].u_slice.u_reconstruct.queue_overrun[3] gen_slice[0].u_slice.u_reconstruct.p_mark[0]
flop gen_slice[0].queue_overrun[4] gen_slice[0].u_slice.u_reconstruct.queue_overrun[4] gen_slice[0].u_slice.u_reconstruct.p_mark[0]
flop gen_slice[0].queue_overrun[5] gen_slice[0].u_slice.u_reconstruct.queue_overrun[5] gen_slice[0].u_slice.u_reconstruct.p_mark[0]
flop gen_slice[0].queue_overrun[6] gen_slice[0].u_slice.u_reconstruct.queue_overrun[6] gen_slice[0].u_slice.u_reconstruct.p_mark[0]
flop gen_slice[0].p_overrun        gen_slice[0].u_slice.u_reconstruct.p_overrun     gen_slice[0].u_slice.u_reconstruct.p_mark[0]
flop gen_slice[0].r_overrun        gen_slice[0].u_slice.u_reconstruct.r_overrun     gen_slice[0].u_slice.u_reconstruct.r_mark[0]
flop gen_slice[0].held_overrun_l   gen_slice[0].u_slice.u_lines.held_overrun        gen_slice[0].u_slice.u_lines.held_valid
flop count_overrun[0]              gen_slice[0].u_slice.u_lines.count_overrun       gen_slice[0].u_slice.u_lines.count_line
flop overrun_staged[0]             u_config.overrun_staged[0]        u_config.cfg_irq
flop overrun_count[0][0]          u_config.overrun_count[0][0]     u_config.cfg_irq
flop overrun_count[0][1]          u_config.overrun_count[0][1]     u_config.cfg_irq
flop overrun_count[0][2]          u_config.overrun_count[0][2]     u_config.cfg_irq
flop overrun_count[0][3]          u_config.overrun_count[0][3]     u_config.cfg_irq
flop overrun_count[0][4]          u_config.overrun_count[0][4]     u_config.cfg_irq
flop overrun_count[0][5]          u_config.overrun_count[0][5]     u_config.cfg_irq
flop overrun_count[0][6]          u_config.overrun_count[0][6]     u_config.cfg_irq
flop overrun_count[0][7]          u_config.overrun_count[0][7]     u_config.cfg_irq
flop overrun_count[0][8]          u_config.overrun_count[0][8]     u_config.cfg_irq
flop overrun_count[0][9]          u_config.overrun_count[0][9]     u_config.cfg_irq
flop overrun_count[0][10]          u_config.overrun_count[0][10]     u_config.cfg_irq
flop overrun_count[0][11]          u_config.overrun_count[0][11]     u_config.cfg_irq
flop overrun_count[0][12]          u_config.overrun_count[0][12]     u_config.cfg_irq
flop overrun_count[0][13]          u_config.overrun_count[0][13]     u_config.cfg_irq
flop overrun_count[0][14]          u_config.overrun_count[0][14]     u_config.cfg_irq
flop overrun_count[0][15]          u_config.overrun_count[0][15]     u_config.cfg_irq

# slice decoder 1
fullness_phase[1]      net   _024380_                     u_entropy.fullness_phase
fetched_words[35:18]    q     gen_slice[1].u_slice.u_entropy.fetched_bits[23:6]
slice_words[35:18]      q     gen_slice[1].u_slice.u_input.slice_words[17:0]
slice_base_word[35:18]  q     gen_slice[1].u_slice.u_demux.slice_base_word[17:0]
held_mark_d_old[35:18]  dold  gen_slice[1].u_slice.u_entropy.held[22:5]          held.mark
held_mark_d[35:18]      d     gen_slice[1].u_slice.u_entropy.held[22:5]
group_take[1]          net   _041277_                     u_reconstruct.group_take
queue_tail[5:3]        q     gen_slice[1].u_slice.u_reconstruct.queue_tail[2:0]
queue_head[5:3]        q     gen_slice[1].u_slice.u_reconstruct.queue_head[2:0]
consume[1]             net   ~_080696_                    u_reconstruct.consume
r_enable[1]            net   ~_087186_                    u_reconstruct: advance && p_valid
write_branch[1]        net   ~_048655_                    u_lines: search_fresh && !(idle && hit_any) && held_valid && !held_discard && writer_ready
lost_mode[1]           q     gen_slice[1].u_slice.u_lines.lost_mode
held_mark[35:18]        q     gen_slice[1].u_slice.u_lines.held_mark[17:0]
verified_words[35:18]   q     gen_slice[1].u_slice.u_input.verified_words[17:0]
failure_valid[1]       q     gen_slice[1].u_slice.u_input.failure_valid
failure_word[35:18]     q     gen_slice[1].u_slice.u_input.failure_word[17:0]
held_trigger_old[1]    old   _061735_                     u_lines.held_trigger
held_trigger[1]        drive _061735_
record_trigger[1]      net   _061867_                     u_lines.record_trigger
decode_write_old[2]    old   _048713_                     u_lines.decode_write
decode_write[2]        drive _048713_
decode_write_old[3]    old   _048713_                     (one copy in this slice)
trigger_old_n[1]       load  _180658_/A2                     the failure pop's trigger input
pixel_valid[1]         q     gen_slice[1].u_slice.u_reconstruct.r_pending
pixel_ready[1]         net   ~_074379_                    u_lines.pixel_ready, after the patch
flop gen_slice[1].held_overrun_e   gen_slice[1].u_slice.u_entropy.held_overrun        gen_slice[1].u_slice.u_entropy.held[5]
flop gen_slice[1].queue_overrun[0] gen_slice[1].u_slice.u_reconstruct.queue_overrun[0] gen_slice[1].u_slice.u_reconstruct.p_mark[0]
flop gen_slice[1].queue_overrun[1] gen_slice[1].u_slice.u_reconstruct.queue_overrun[1] gen_slice[1].u_slice.u_reconstruct.p_mark[0]
flop gen_slice[1].queue_overrun[2] gen_slice[1].u_slice.u_reconstruct.queue_overrun[2] gen_slice[1].u_slice.u_reconstruct.p_mark[0]
flop gen_slice[1].queue_overrun[3] gen_slice[1].u_slice.u_reconstruct.queue_overrun[3] gen_slice[1].u_slice.u_reconstruct.p_mark[0]
flop gen_slice[1].queue_overrun[4] gen_slice[1].u_slice.u_reconstruct.queue_overrun[4] gen_slice[1].u_slice.u_reconstruct.p_mark[0]
flop gen_slice[1].queue_overrun[5] gen_slice[1].u_slice.u_reconstruct.queue_overrun[5] gen_slice[1].u_slice.u_reconstruct.p_mark[0]
flop gen_slice[1].queue_overrun[6] gen_slice[1].u_slice.u_reconstruct.queue_overrun[6] gen_slice[1].u_slice.u_reconstruct.p_mark[0]
flop gen_slice[1].p_overrun        gen_slice[1].u_slice.u_reconstruct.p_overrun     gen_slice[1].u_slice.u_reconstruct.p_mark[0]
flop gen_slice[1].r_overrun        gen_slice[1].u_slice.u_reconstruct.r_overrun     gen_slice[1].u_slice.u_reconstruct.r_mark[0]
flop gen_slice[1].held_overrun_l   gen_slice[1].u_slice.u_lines.held_overrun        gen_slice[1].u_slice.u_lines.held_valid
flop count_overrun[1]              gen_slice[1].u_slice.u_lines.count_overrun       gen_slice[1].u_slice.u_lines.count_line
flop overrun_staged[1]             u_config.overrun_staged[1]        u_config.cfg_irq
flop overrun_count[1][0]          u_config.overrun_count[1][0]     u_config.cfg_irq
flop overrun_count[1][1]          u_config.overrun_count[1][1]     u_config.cfg_irq
flop overrun_count[1][2]          u_config.overrun_count[1][2]     u_config.cfg_irq
flop overrun_count[1][3]          u_config.overrun_count[1][3]     u_config.cfg_irq
flop overrun_count[1][4]          u_config.overrun_count[1][4]     u_config.cfg_irq
flop overrun_count[1][5]          u_config.overrun_count[1][5]     u_config.cfg_irq
flop overrun_count[1][6]          u_config.overrun_count[1][6]     u_config.cfg_irq
flop overrun_count[1][7]          u_config.overrun_count[1][7]     u_config.cfg_irq
flop overrun_count[1][8]          u_config.overrun_count[1][8]     u_config.cfg_irq
flop overrun_count[1][9]          u_config.overrun_count[1][9]     u_config.cfg_irq
flop overrun_count[1][10]          u_config.overrun_count[1][10]     u_config.cfg_irq
flop overrun_count[1][11]          u_config.overrun_count[1][11]     u_config.cfg_irq
flop overrun_count[1][12]          u_config.overrun_count[1][12]     u_config.cfg_irq
flop overrun_count[1][13]          u_config.overrun_count[1][13]     u_config.cfg_irq
flop overrun_count[1][14]          u_config.overrun_count[1][14]     u_config.cfg_irq
flop overrun_count[1][15]          u_config.overrun_count[1][15]     u_config.cfg_irq

# slice decoder 2
fullness_phase[2]      net   ~_026393_                    u_entropy.fullness_phase
fetched_words[53:36]    q     gen_slice[2].u_slice.u_entropy.fetched_bits[23:6]
slice_words[53:36]      q     gen_slice[2].u_slice.u_input.slice_words[17:0]
slice_base_word[53:36]  q     gen_slice[2].u_slice.u_demux.slice_base_word[17:0]
held_mark_d_old[53:36]  dold  gen_slice[2].u_slice.u_entropy.held[22:5]          held.mark
held_mark_d[53:36]      d     gen_slice[2].u_slice.u_entropy.held[22:5]
group_take[2]          net   _041711_                     u_reconstruct.group_take
queue_tail[8:6]        q     gen_slice[2].u_slice.u_reconstruct.queue_tail[2:0]
queue_head[8:6]        q     gen_slice[2].u_slice.u_reconstruct.queue_head[2:0]
consume[2]             net   ~_086988_                    u_reconstruct.consume
r_enable[2]            net   _091477_                     u_reconstruct: advance && p_valid
write_branch[2]        net   ~_048819_                    u_lines: search_fresh && !(idle && hit_any) && held_valid && !held_discard && writer_ready
lost_mode[2]           q     gen_slice[2].u_slice.u_lines.lost_mode
held_mark[53:36]        q     gen_slice[2].u_slice.u_lines.held_mark[17:0]
verified_words[53:36]   q     gen_slice[2].u_slice.u_input.verified_words[17:0]
failure_valid[2]       q     gen_slice[2].u_slice.u_input.failure_valid
failure_word[53:36]     q     gen_slice[2].u_slice.u_input.failure_word[17:0]
held_trigger_old[2]    old   _073832_                     u_lines.held_trigger
held_trigger[2]        drive _073832_
record_trigger[2]      net   _048820_                     u_lines.record_trigger
decode_write_old[4]    old   _073752_                     u_lines.decode_write
decode_write[4]        drive _073752_
decode_write_old[5]    old   _073755_                     u_lines.decode_write
decode_write[5]        drive _073755_
trigger_old_n[2]       load  _185773_/A1                     the failure pop's trigger input
pixel_valid[2]         q     gen_slice[2].u_slice.u_reconstruct.r_pending
pixel_ready[2]         net   ~_079172_                    u_lines.pixel_ready, after the patch
flop gen_slice[2].held_overrun_e   gen_slice[2].u_slice.u_entropy.held_overrun        gen_slice[2].u_slice.u_entropy.held[5]
flop gen_slice[2].queue_overrun[0] gen_slice[2].u_slice.u_reconstruct.queue_overrun[0] gen_slice[2].u_slice.u_reconstruct.p_mark[0]
flop gen_slice[2].queue_overrun[1] gen_slice[2].u_slice.u_reconstruct.queue_overrun[1] gen_slice[2].u_slice.u_reconstruct.p_mark[0]
flop gen_slice[2].queue_overrun[2] gen_slice[2].u_slice.u_reconstruct.queue_overrun[2] gen_slice[2].u_slice.u_reconstruct.p_mark[0]
flop gen_slice[2].queue_overrun[3] gen_slice[2].u_slice.u_reconstruct.queue_overrun[3] gen_slice[2].u_slice.u_reconstruct.p_mark[0]
flop gen_slice[2].queue_overrun[4] gen_slice[2].u_slice.u_reconstruct.queue_overrun[4] gen_slice[2].u_slice.u_reconstruct.p_mark[0]
flop gen_slice[2].queue_overrun[5] gen_slice[2].u_slice.u_reconstruct.queue_overrun[5] gen_slice[2].u_slice.u_reconstruct.p_mark[0]
flop gen_slice[2].queue_overrun[6] gen_slice[2].u_slice.u_reconstruct.queue_overrun[6] gen_slice[2].u_slice.u_reconstruct.p_mark[0]
flop gen_slice[2].p_overrun        gen_slice[2].u_slice.u_reconstruct.p_overrun     gen_slice[2].u_slice.u_reconstruct.p_mark[0]
flop gen_slice[2].r_overrun        gen_slice[2].u_slice.u_reconstruct.r_overrun     gen_slice[2].u_slice.u_reconstruct.r_mark[0]
flop gen_slice[2].held_overrun_l   gen_slice[2].u_slice.u_lines.held_overrun        gen_slice[2].u_slice.u_lines.held_valid
flop count_overrun[2]              gen_slice[2].u_slice.u_lines.count_overrun       gen_slice[2].u_slice.u_lines.count_line
flop overrun_staged[2]             u_config.overrun_staged[2]        u_config.cfg_irq
flop overrun_count[2][0]          u_config.overrun_count[2][0]     u_config.cfg_irq
flop overrun_count[2][1]          u_config.overrun_count[2][1]     u_config.cfg_irq
flop overrun_count[2][2]          u_config.overrun_count[2][2]     u_config.cfg_irq
flop overrun_count[2][3]          u_config.overrun_count[2][3]     u_config.cfg_irq
flop overrun_count[2][4]          u_config.overrun_count[2][4]     u_config.cfg_irq
flop overrun_count[2][5]          u_config.overrun_count[2][5]     u_config.cfg_irq
flop overrun_count[2][6]          u_config.overrun_count[2][6]     u_config.cfg_irq
flop overrun_count[2][7]          u_config.overrun_count[2][7]     u_config.cfg_irq
flop overrun_count[2][8]          u_config.overrun_count[2][8]     u_config.cfg_irq
flop overrun_count[2][9]          u_config.overrun_count[2][9]     u_config.cfg_irq
flop overrun_count[2][10]          u_config.overrun_count[2][10]     u_config.cfg_irq
flop overrun_count[2][11]          u_config.overrun_count[2][11]     u_config.cfg_irq
flop overrun_count[2][12]          u_config.overrun_count[2][12]     u_config.cfg_irq
flop overrun_count[2][13]          u_config.overrun_count[2][13]     u_config.cfg_irq
flop overrun_count[2][14]          u_config.overrun_count[2][14]     u_config.cfg_irq
flop overrun_count[2][15]          u_config.overrun_count[2][15]     u_config.cfg_irq

# shared
picture_start           q     u_router.picture_start
request                 q     u_config.request
request_write           q     u_config.request_write
answer_pending          q     u_config.answer_pending
cfg_ack                 q     u_config.cfg_ack
answer_wait             q     u_config.answer_wait
request_word[9:0]       q     u_config.request_word[9:0]
request_data[4:0]       q     u_config.request_data[4:0]
picture_take            net   ~_074255_                    u_router.picture_take
cfg_irq_d_old           dold  u_config.cfg_irq
cfg_irq_d               d     u_config.cfg_irq
answer_data_d_old[15:0] dold  u_config.answer_data[15:0]
answer_data_d[15:0]     d     u_config.answer_data[15:0]
flop overrun_flag                  u_config.overrun_flag             u_config.cfg_irq
flop overrun_irq                   u_config.overrun_irq              u_config.cfg_irq
flop overrun_irq_enable            u_config.overrun_irq_enable       u_config.cfg_irq
