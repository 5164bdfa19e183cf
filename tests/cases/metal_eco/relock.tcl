# _32453_ is state == idle in u_train_seq. _80597_ is the OR3 at the D of u_lock_ctrl/drop_q, whose pin A takes
# relock from the inverter _80596_ on net _39683_.
spare dff train_idle D=_32453_ QN=train_idle_q_n
spare nor2 relock_gate A=u_axil_regs/pulse_core[0]$_SDFF_PP0_/QN B=train_idle_q_n Y=relock_taken
reconnect _80597_/A relock_taken _39683_
