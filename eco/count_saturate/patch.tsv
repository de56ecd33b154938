# Patch of ECO count_saturate, written by scripts/saturate_patch.py from the
# base's netlist. Do not edit: run the script again.
#
# gate NAME KIND ANCHORS INPUT...  a spare gate whose output drives net NAME;
#   ANCHORS are the registers that it serves, inputs are qn:REGISTER (the
#   register's QN net), d:REGISTER (the net on its D pin before the patch),
#   net:NAME, gate:NAME or high (the spare cluster's tie-high net)
# drive REGISTER PIN GATE  the register's pin leaves its net for the gate's output
# tie OLD NEW NET  the loads of tie cell OLD move to net NET, driven by tie cell NEW
gate	count_saturate_estimator_load_n	inv	u_estimator.count_in[0] u_estimator.count_in[1] u_estimator.count_in[2] u_estimator.count_in[3] u_estimator.count_in[4] u_estimator.count_in[5] u_estimator.count_in[6] u_estimator.count_in[7] u_estimator.count_in[8] u_estimator.count_in[9] u_estimator.count_out[0] u_estimator.count_out[1] u_estimator.count_out[2] u_estimator.count_out[3] u_estimator.count_out[4] u_estimator.count_out[5] u_estimator.count_out[6] u_estimator.count_out[7] u_estimator.count_out[8] u_estimator.count_out[9] u_estimator.count_unobserved[0] u_estimator.count_unobserved[1] u_estimator.count_unobserved[2] u_estimator.count_unobserved[3] u_estimator.count_unobserved[4] u_estimator.count_unobserved[5] u_estimator.count_unobserved[6] u_estimator.count_unobserved[7] u_estimator.count_unobserved[8] u_estimator.count_unobserved[9]	net:u_estimator.counts_load
gate	count_saturate_in_pair0	nor2	u_estimator.count_in[0] u_estimator.count_in[1]	qn:u_estimator.count_in[0]	qn:u_estimator.count_in[1]
gate	count_saturate_in_pair1	nor2	u_estimator.count_in[2] u_estimator.count_in[3]	qn:u_estimator.count_in[2]	qn:u_estimator.count_in[3]
gate	count_saturate_in_pair2	nor2	u_estimator.count_in[4] u_estimator.count_in[5]	qn:u_estimator.count_in[4]	qn:u_estimator.count_in[5]
gate	count_saturate_in_pair3	nor2	u_estimator.count_in[6] u_estimator.count_in[7]	qn:u_estimator.count_in[6]	qn:u_estimator.count_in[7]
gate	count_saturate_in_pair4	nor2	u_estimator.count_in[8] u_estimator.count_in[9]	qn:u_estimator.count_in[8]	qn:u_estimator.count_in[9]
gate	count_saturate_in_hold_and0	and5	u_estimator.count_in[0] u_estimator.count_in[1] u_estimator.count_in[2] u_estimator.count_in[3] u_estimator.count_in[4] u_estimator.count_in[5] u_estimator.count_in[6] u_estimator.count_in[7] u_estimator.count_in[8] u_estimator.count_in[9]	gate:count_saturate_in_pair0	gate:count_saturate_in_pair1	gate:count_saturate_in_pair2	gate:count_saturate_in_pair3	gate:count_saturate_in_pair4
gate	count_saturate_in_hold	and2	u_estimator.count_in[0] u_estimator.count_in[1] u_estimator.count_in[2] u_estimator.count_in[3] u_estimator.count_in[4] u_estimator.count_in[5] u_estimator.count_in[6] u_estimator.count_in[7] u_estimator.count_in[8] u_estimator.count_in[9]	gate:count_saturate_in_hold_and0	gate:count_saturate_estimator_load_n
gate	count_saturate_in_next0	or2	u_estimator.count_in[0]	d:u_estimator.count_in[0]	gate:count_saturate_in_hold
drive	u_estimator.count_in[0]	D	count_saturate_in_next0
gate	count_saturate_in_next1	or2	u_estimator.count_in[1]	d:u_estimator.count_in[1]	gate:count_saturate_in_hold
drive	u_estimator.count_in[1]	D	count_saturate_in_next1
gate	count_saturate_in_next2	or2	u_estimator.count_in[2]	d:u_estimator.count_in[2]	gate:count_saturate_in_hold
drive	u_estimator.count_in[2]	D	count_saturate_in_next2
gate	count_saturate_in_next3	or2	u_estimator.count_in[3]	d:u_estimator.count_in[3]	gate:count_saturate_in_hold
drive	u_estimator.count_in[3]	D	count_saturate_in_next3
gate	count_saturate_in_next4	or2	u_estimator.count_in[4]	d:u_estimator.count_in[4]	gate:count_saturate_in_hold
drive	u_estimator.count_in[4]	D	count_saturate_in_next4
gate	count_saturate_in_next5	or2	u_estimator.count_in[5]	d:u_estimator.count_in[5]	gate:count_saturate_in_hold
drive	u_estimator.count_in[5]	D	count_saturate_in_next5
gate	count_saturate_in_next6	or2	u_estimator.count_in[6]	d:u_estimator.count_in[6]	gate:count_saturate_in_hold
drive	u_estimator.count_in[6]	D	count_saturate_in_next6
gate	count_saturate_in_next7	or2	u_estimator.count_in[7]	d:u_estimator.count_in[7]	gate:count_saturate_in_hold
drive	u_estimator.count_in[7]	D	count_saturate_in_next7
gate	count_saturate_in_next8	or2	u_estimator.count_in[8]	d:u_estimator.count_in[8]	gate:count_saturate_in_hold
drive	u_estimator.count_in[8]	D	count_saturate_in_next8
gate	count_saturate_in_next9	or2	u_estimator.count_in[9]	d:u_estimator.count_in[9]	gate:count_saturate_in_hold
drive	u_estimator.count_in[9]	D	count_saturate_in_next9
gate	count_saturate_out_pair0	nor2	u_estimator.count_out[0] u_estimator.count_out[1]	qn:u_estimator.count_out[0]	qn:u_estimator.count_out[1]
gate	count_saturate_out_pair1	nor2	u_estimator.count_out[2] u_estimator.count_out[3]	qn:u_estimator.count_out[2]	qn:u_estimator.count_out[3]
gate	count_saturate_out_pair2	nor2	u_estimator.count_out[4] u_estimator.count_out[5]	qn:u_estimator.count_out[4]	qn:u_estimator.count_out[5]
gate	count_saturate_out_pair3	nor2	u_estimator.count_out[6] u_estimator.count_out[7]	qn:u_estimator.count_out[6]	qn:u_estimator.count_out[7]
gate	count_saturate_out_pair4	nor2	u_estimator.count_out[8] u_estimator.count_out[9]	qn:u_estimator.count_out[8]	qn:u_estimator.count_out[9]
gate	count_saturate_out_hold_and0	and5	u_estimator.count_out[0] u_estimator.count_out[1] u_estimator.count_out[2] u_estimator.count_out[3] u_estimator.count_out[4] u_estimator.count_out[5] u_estimator.count_out[6] u_estimator.count_out[7] u_estimator.count_out[8] u_estimator.count_out[9]	gate:count_saturate_out_pair0	gate:count_saturate_out_pair1	gate:count_saturate_out_pair2	gate:count_saturate_out_pair3	gate:count_saturate_out_pair4
gate	count_saturate_out_hold	and2	u_estimator.count_out[0] u_estimator.count_out[1] u_estimator.count_out[2] u_estimator.count_out[3] u_estimator.count_out[4] u_estimator.count_out[5] u_estimator.count_out[6] u_estimator.count_out[7] u_estimator.count_out[8] u_estimator.count_out[9]	gate:count_saturate_out_hold_and0	gate:count_saturate_estimator_load_n
gate	count_saturate_out_next0	or2	u_estimator.count_out[0]	d:u_estimator.count_out[0]	gate:count_saturate_out_hold
drive	u_estimator.count_out[0]	D	count_saturate_out_next0
gate	count_saturate_out_next1	or2	u_estimator.count_out[1]	d:u_estimator.count_out[1]	gate:count_saturate_out_hold
drive	u_estimator.count_out[1]	D	count_saturate_out_next1
gate	count_saturate_out_next2	or2	u_estimator.count_out[2]	d:u_estimator.count_out[2]	gate:count_saturate_out_hold
drive	u_estimator.count_out[2]	D	count_saturate_out_next2
gate	count_saturate_out_next3	or2	u_estimator.count_out[3]	d:u_estimator.count_out[3]	gate:count_saturate_out_hold
drive	u_estimator.count_out[3]	D	count_saturate_out_next3
gate	count_saturate_out_next4	or2	u_estimator.count_out[4]	d:u_estimator.count_out[4]	gate:count_saturate_out_hold
drive	u_estimator.count_out[4]	D	count_saturate_out_next4
gate	count_saturate_out_next5	or2	u_estimator.count_out[5]	d:u_estimator.count_out[5]	gate:count_saturate_out_hold
drive	u_estimator.count_out[5]	D	count_saturate_out_next5
gate	count_saturate_out_next6	or2	u_estimator.count_out[6]	d:u_estimator.count_out[6]	gate:count_saturate_out_hold
drive	u_estimator.count_out[6]	D	count_saturate_out_next6
gate	count_saturate_out_next7	or2	u_estimator.count_out[7]	d:u_estimator.count_out[7]	gate:count_saturate_out_hold
drive	u_estimator.count_out[7]	D	count_saturate_out_next7
gate	count_saturate_out_next8	or2	u_estimator.count_out[8]	d:u_estimator.count_out[8]	gate:count_saturate_out_hold
drive	u_estimator.count_out[8]	D	count_saturate_out_next8
gate	count_saturate_out_next9	or2	u_estimator.count_out[9]	d:u_estimator.count_out[9]	gate:count_saturate_out_hold
drive	u_estimator.count_out[9]	D	count_saturate_out_next9
gate	count_saturate_unobserved_pair0	nor2	u_estimator.count_unobserved[0] u_estimator.count_unobserved[1]	qn:u_estimator.count_unobserved[0]	qn:u_estimator.count_unobserved[1]
gate	count_saturate_unobserved_pair1	nor2	u_estimator.count_unobserved[2] u_estimator.count_unobserved[3]	qn:u_estimator.count_unobserved[2]	qn:u_estimator.count_unobserved[3]
gate	count_saturate_unobserved_pair2	nor2	u_estimator.count_unobserved[4] u_estimator.count_unobserved[5]	qn:u_estimator.count_unobserved[4]	qn:u_estimator.count_unobserved[5]
gate	count_saturate_unobserved_pair3	nor2	u_estimator.count_unobserved[6] u_estimator.count_unobserved[7]	qn:u_estimator.count_unobserved[6]	qn:u_estimator.count_unobserved[7]
gate	count_saturate_unobserved_pair4	nor2	u_estimator.count_unobserved[8] u_estimator.count_unobserved[9]	qn:u_estimator.count_unobserved[8]	qn:u_estimator.count_unobserved[9]
gate	count_saturate_unobserved_hold_and0	and5	u_estimator.count_unobserved[0] u_estimator.count_unobserved[1] u_estimator.count_unobserved[2] u_estimator.count_unobserved[3] u_estimator.count_unobserved[4] u_estimator.count_unobserved[5] u_estimator.count_unobserved[6] u_estimator.count_unobserved[7] u_estimator.count_unobserved[8] u_estimator.count_unobserved[9]	gate:count_saturate_unobserved_pair0	gate:count_saturate_unobserved_pair1	gate:count_saturate_unobserved_pair2	gate:count_saturate_unobserved_pair3	gate:count_saturate_unobserved_pair4
gate	count_saturate_unobserved_hold	and2	u_estimator.count_unobserved[0] u_estimator.count_unobserved[1] u_estimator.count_unobserved[2] u_estimator.count_unobserved[3] u_estimator.count_unobserved[4] u_estimator.count_unobserved[5] u_estimator.count_unobserved[6] u_estimator.count_unobserved[7] u_estimator.count_unobserved[8] u_estimator.count_unobserved[9]	gate:count_saturate_unobserved_hold_and0	gate:count_saturate_estimator_load_n
gate	count_saturate_unobserved_next0	or2	u_estimator.count_unobserved[0]	d:u_estimator.count_unobserved[0]	gate:count_saturate_unobserved_hold
drive	u_estimator.count_unobserved[0]	D	count_saturate_unobserved_next0
gate	count_saturate_unobserved_next1	or2	u_estimator.count_unobserved[1]	d:u_estimator.count_unobserved[1]	gate:count_saturate_unobserved_hold
drive	u_estimator.count_unobserved[1]	D	count_saturate_unobserved_next1
gate	count_saturate_unobserved_next2	or2	u_estimator.count_unobserved[2]	d:u_estimator.count_unobserved[2]	gate:count_saturate_unobserved_hold
drive	u_estimator.count_unobserved[2]	D	count_saturate_unobserved_next2
gate	count_saturate_unobserved_next3	or2	u_estimator.count_unobserved[3]	d:u_estimator.count_unobserved[3]	gate:count_saturate_unobserved_hold
drive	u_estimator.count_unobserved[3]	D	count_saturate_unobserved_next3
gate	count_saturate_unobserved_next4	or2	u_estimator.count_unobserved[4]	d:u_estimator.count_unobserved[4]	gate:count_saturate_unobserved_hold
drive	u_estimator.count_unobserved[4]	D	count_saturate_unobserved_next4
gate	count_saturate_unobserved_next5	or2	u_estimator.count_unobserved[5]	d:u_estimator.count_unobserved[5]	gate:count_saturate_unobserved_hold
drive	u_estimator.count_unobserved[5]	D	count_saturate_unobserved_next5
gate	count_saturate_unobserved_next6	or2	u_estimator.count_unobserved[6]	d:u_estimator.count_unobserved[6]	gate:count_saturate_unobserved_hold
drive	u_estimator.count_unobserved[6]	D	count_saturate_unobserved_next6
gate	count_saturate_unobserved_next7	or2	u_estimator.count_unobserved[7]	d:u_estimator.count_unobserved[7]	gate:count_saturate_unobserved_hold
drive	u_estimator.count_unobserved[7]	D	count_saturate_unobserved_next7
gate	count_saturate_unobserved_next8	or2	u_estimator.count_unobserved[8]	d:u_estimator.count_unobserved[8]	gate:count_saturate_unobserved_hold
drive	u_estimator.count_unobserved[8]	D	count_saturate_unobserved_next8
gate	count_saturate_unobserved_next9	or2	u_estimator.count_unobserved[9]	d:u_estimator.count_unobserved[9]	gate:count_saturate_unobserved_hold
drive	u_estimator.count_unobserved[9]	D	count_saturate_unobserved_next9
gate	count_saturate_refit_load_n	inv	u_refit.reject_count[0] u_refit.reject_count[1] u_refit.reject_count[2] u_refit.reject_count[3] u_refit.reject_count[4] u_refit.reject_count[5] u_refit.reject_count[6] u_refit.reject_count[7] u_refit.reject_count[8] u_refit.reject_count[9] u_refit.reject_count[10] u_refit.reject_count[11] u_refit.reject_count[12] u_refit.reject_count[13] u_refit.reject_count[14] u_refit.reject_count[15]	net:u_refit.rejects_load
gate	count_saturate_rejects_pair0	nor2	u_refit.reject_count[0] u_refit.reject_count[1]	qn:u_refit.reject_count[0]	qn:u_refit.reject_count[1]
gate	count_saturate_rejects_pair1	nor2	u_refit.reject_count[2] u_refit.reject_count[3]	qn:u_refit.reject_count[2]	qn:u_refit.reject_count[3]
gate	count_saturate_rejects_pair2	nor2	u_refit.reject_count[4] u_refit.reject_count[5]	qn:u_refit.reject_count[4]	qn:u_refit.reject_count[5]
gate	count_saturate_rejects_pair3	nor2	u_refit.reject_count[6] u_refit.reject_count[7]	qn:u_refit.reject_count[6]	qn:u_refit.reject_count[7]
gate	count_saturate_rejects_pair4	nor2	u_refit.reject_count[8] u_refit.reject_count[9]	qn:u_refit.reject_count[8]	qn:u_refit.reject_count[9]
gate	count_saturate_rejects_pair5	nor2	u_refit.reject_count[10] u_refit.reject_count[11]	qn:u_refit.reject_count[10]	qn:u_refit.reject_count[11]
gate	count_saturate_rejects_pair6	nor2	u_refit.reject_count[12] u_refit.reject_count[13]	qn:u_refit.reject_count[12]	qn:u_refit.reject_count[13]
gate	count_saturate_rejects_pair7	nor2	u_refit.reject_count[14] u_refit.reject_count[15]	qn:u_refit.reject_count[14]	qn:u_refit.reject_count[15]
gate	count_saturate_rejects_hold_and0	and5	u_refit.reject_count[0] u_refit.reject_count[1] u_refit.reject_count[2] u_refit.reject_count[3] u_refit.reject_count[4] u_refit.reject_count[5] u_refit.reject_count[6] u_refit.reject_count[7] u_refit.reject_count[8] u_refit.reject_count[9] u_refit.reject_count[10] u_refit.reject_count[11] u_refit.reject_count[12] u_refit.reject_count[13] u_refit.reject_count[14] u_refit.reject_count[15]	gate:count_saturate_rejects_pair0	gate:count_saturate_rejects_pair1	gate:count_saturate_rejects_pair2	gate:count_saturate_rejects_pair3	gate:count_saturate_rejects_pair4
gate	count_saturate_rejects_hold_and1	and4	u_refit.reject_count[0] u_refit.reject_count[1] u_refit.reject_count[2] u_refit.reject_count[3] u_refit.reject_count[4] u_refit.reject_count[5] u_refit.reject_count[6] u_refit.reject_count[7] u_refit.reject_count[8] u_refit.reject_count[9] u_refit.reject_count[10] u_refit.reject_count[11] u_refit.reject_count[12] u_refit.reject_count[13] u_refit.reject_count[14] u_refit.reject_count[15]	gate:count_saturate_rejects_pair5	gate:count_saturate_rejects_pair6	gate:count_saturate_rejects_pair7	gate:count_saturate_refit_load_n
gate	count_saturate_rejects_hold	and2	u_refit.reject_count[0] u_refit.reject_count[1] u_refit.reject_count[2] u_refit.reject_count[3] u_refit.reject_count[4] u_refit.reject_count[5] u_refit.reject_count[6] u_refit.reject_count[7] u_refit.reject_count[8] u_refit.reject_count[9] u_refit.reject_count[10] u_refit.reject_count[11] u_refit.reject_count[12] u_refit.reject_count[13] u_refit.reject_count[14] u_refit.reject_count[15]	gate:count_saturate_rejects_hold_and0	gate:count_saturate_rejects_hold_and1
gate	count_saturate_rejects_next0	or2	u_refit.reject_count[0]	d:u_refit.reject_count[0]	gate:count_saturate_rejects_hold
drive	u_refit.reject_count[0]	D	count_saturate_rejects_next0
gate	count_saturate_rejects_next1	or2	u_refit.reject_count[1]	d:u_refit.reject_count[1]	gate:count_saturate_rejects_hold
drive	u_refit.reject_count[1]	D	count_saturate_rejects_next1
gate	count_saturate_rejects_next2	or2	u_refit.reject_count[2]	d:u_refit.reject_count[2]	gate:count_saturate_rejects_hold
drive	u_refit.reject_count[2]	D	count_saturate_rejects_next2
gate	count_saturate_rejects_next3	or2	u_refit.reject_count[3]	d:u_refit.reject_count[3]	gate:count_saturate_rejects_hold
drive	u_refit.reject_count[3]	D	count_saturate_rejects_next3
gate	count_saturate_rejects_next4	or2	u_refit.reject_count[4]	d:u_refit.reject_count[4]	gate:count_saturate_rejects_hold
drive	u_refit.reject_count[4]	D	count_saturate_rejects_next4
gate	count_saturate_rejects_next5	or2	u_refit.reject_count[5]	d:u_refit.reject_count[5]	gate:count_saturate_rejects_hold
drive	u_refit.reject_count[5]	D	count_saturate_rejects_next5
gate	count_saturate_rejects_next6	or2	u_refit.reject_count[6]	d:u_refit.reject_count[6]	gate:count_saturate_rejects_hold
drive	u_refit.reject_count[6]	D	count_saturate_rejects_next6
gate	count_saturate_rejects_next7	or2	u_refit.reject_count[7]	d:u_refit.reject_count[7]	gate:count_saturate_rejects_hold
drive	u_refit.reject_count[7]	D	count_saturate_rejects_next7
gate	count_saturate_rejects_next8	or2	u_refit.reject_count[8]	d:u_refit.reject_count[8]	gate:count_saturate_rejects_hold
drive	u_refit.reject_count[8]	D	count_saturate_rejects_next8
gate	count_saturate_rejects_next9	or2	u_refit.reject_count[9]	d:u_refit.reject_count[9]	gate:count_saturate_rejects_hold
drive	u_refit.reject_count[9]	D	count_saturate_rejects_next9
gate	count_saturate_rejects_next10	or2	u_refit.reject_count[10]	d:u_refit.reject_count[10]	gate:count_saturate_rejects_hold
drive	u_refit.reject_count[10]	D	count_saturate_rejects_next10
gate	count_saturate_rejects_next11	or2	u_refit.reject_count[11]	d:u_refit.reject_count[11]	gate:count_saturate_rejects_hold
drive	u_refit.reject_count[11]	D	count_saturate_rejects_next11
gate	count_saturate_rejects_next12	or2	u_refit.reject_count[12]	d:u_refit.reject_count[12]	gate:count_saturate_rejects_hold
drive	u_refit.reject_count[12]	D	count_saturate_rejects_next12
gate	count_saturate_rejects_next13	or2	u_refit.reject_count[13]	d:u_refit.reject_count[13]	gate:count_saturate_rejects_hold
drive	u_refit.reject_count[13]	D	count_saturate_rejects_next13
gate	count_saturate_rejects_next14	or2	u_refit.reject_count[14]	d:u_refit.reject_count[14]	gate:count_saturate_rejects_hold
drive	u_refit.reject_count[14]	D	count_saturate_rejects_next14
gate	count_saturate_rejects_next15	or2	u_refit.reject_count[15]	d:u_refit.reject_count[15]	gate:count_saturate_rejects_hold
drive	u_refit.reject_count[15]	D	count_saturate_rejects_next15
tie	u_reg_file.u_revision.g_bit[0].g_low.u_tie	revision_twin_0	count_saturate_revision0
