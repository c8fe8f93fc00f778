# ---------------------------------------------------------------------------
# metal_patch.tsv : base layout objects behind the patch module's ports
# ---------------------------------------------------------------------------
#
# register: the register's output; d_pin: the net on the register's D pin
# as an input, or the register's D pin itself as an output; port: a port of
# the block; pin: an instance's output pin; clock: the clock of the patch's
# flops, which keep the spare's own clock connection.
#
# port                   kind      object
clk                      clock     clk
reset                    pin       u_core_reset_sync.u_bypass/Y
merge_valid              register  u_event_merge.out_valid
merge_data[63:48]        register  u_event_merge.out_data[63:48]
queue_ready              register  u_event_queue.in_ready
head_valid[6:0]          register  u_event_queue.head_valid[6:0]
head_loading[6:0]        register  u_event_queue.head_loading[6:0]
stored[6:0]              register  u_event_queue.stored[6:0]
after[6:0]               register  u_event_queue.after[6:0]
list_words[6:0]          register  u_event_queue.words[0][6:0]
list_words[13:7]         register  u_event_queue.words[1][6:0]
list_words[20:14]        register  u_event_queue.words[2][6:0]
list_words[27:21]        register  u_event_queue.words[3][6:0]
list_words[34:28]        register  u_event_queue.words[4][6:0]
list_words[41:35]        register  u_event_queue.words[5][6:0]
state[1:0]               register  u_indirect_access.state[1:0]
space[2:0]               register  u_indirect_access.space[2:0]
target[11:0]             register  u_indirect_access.target[11:0]
operation[1:0]           register  u_indirect_access.operation[1:0]
rdata_before[6:0]        d_pin     u_indirect_access.ind_rdata[6:0]
rdata_after[6:0]         d_pin     u_indirect_access.ind_rdata[6:0]
result_before[1:0]       d_pin     u_indirect_access.ind_result[1:0]
result_after[1:0]        d_pin     u_indirect_access.ind_result[1:0]
apb_paddr[11:0]          port      apb_paddr[11:0]
prdata_before            d_pin     u_apb_slave.apb_prdata[0]
prdata_after             d_pin     u_apb_slave.apb_prdata[0]
