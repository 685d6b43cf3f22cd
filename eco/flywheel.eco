# Names are those of the routed 1.2 netlist without the Verilog escape, so a bracket stands
# bare (net:u_demod.u_frame_sync.position[11]), where the DEF writes position\[11\]. A flop's
# Q drives the new net of the flop's own name. Base nets proved against the 1.2 RTL:
#   _03323_ found                  _03328_ decide (decision_valid & expecting)
#   net3111 halt, net3110 ~halt    _01146_ ~halt
#   _30830_ ~frame_lock            _00907_ ~decision_valid
#   net4034 ~halt & decide & found (the descriptor and rotation load), _03330_ its complement
#   _03274_ & _03269_  score_0 in 17..47     _03304_ & _03300_  score_1 in 17..47
# Spares are taken nearest first in the order of the lines, so the decision path comes first.
# Lines are placed in this order. The load and the decision take the two groups next to the
# decision logic, and near= keeps each register's logic together. A late net has at most one
# load in a far group.

# LOAD
# The load of the descriptor, frame count, position and loss is decide & continued, which the
# base held as the complement _03329_. It is built as found & expect, or a decision in lock
# that either verifies or may still coast, so that found and the verify terms enter late.
gate load_a21oi           a21oi  A1=net:_03323_ A2=new:expect B1=new:coast_or_verify Y=new:load_n
gate load_inv             inv    A=new:load_n Y=new:load
gate verify_score0_nand   nand2  A=net:_03274_ B=net:_03269_ Y=new:verify_score0
gate verify_score1_nand   nand2  A=net:_03304_ B=net:_03300_ Y=new:verify_score1
gate miss_ok_o21ai        o21ai  A1=new:unverified A2=new:unverified B1=new:miss_count1 Y=new:miss_ok
gate coast_or_verify_mux  mux2   A0=tie:0 A1=new:miss_ok S=new:decide_lock X=new:coast_or_verify
gate found_xor            xor2   A=net:_03323_ B=tie:1 X=new:found_n
gate unverified_nor       nor2   A=new:verify_score0 B=new:verify_score1 Y=new:unverified
gate verified_inv         inv    A=new:unverified Y=new:verified
gate score_fail_nor       nor2   A=net:_03323_ B=new:verified Y=new:score_fail
rewire _34340_/B             new:load_n
rewire _34344_/B             new:load_n
rewire _42655_/A2            new:load_n
rewire _61841_/A             new:load_n
rewire _34511_/A             new:load
rewire _34511_/B             new:load

# MISS COUNT FLOPS
flop miss_count0  D=new:miss_count0_d  RESET_B=pin:u_demod.u_frame_sync.frame_lock$_DFFE_PP0P_/RESET_B  near=u_demod.u_frame_sync.frame_abort$_DFF_PP0_
flop miss_count1  D=new:miss_count1_d  RESET_B=pin:u_demod.u_frame_sync.frame_lock$_DFFE_PP0P_/RESET_B  near=u_demod.u_frame_sync.frame_end$_DFF_PP0_

# DECISION
# A decision is expected at the unique word's place in lock, in search, and anywhere while
# coasting, where a found unique word relocks. The expected decision is built from registers
# and the position compare, so that it is ready before found.
gate expect_a21oi         a21oi  A1=new:lock_steady A2=net:_03327_ B1=net:_00907_ Y=new:expect near=miss_count1
gate coasting_local_nor   nor2   A=new:miss_count0 B=new:miss_count1 Y=new:coasting_local_n near=miss_count1
gate lock_steady_mux      mux2   A0=tie:0 A1=new:coasting_local_n S=net:u_demod.u_frame_sync.frame_lock X=new:lock_steady near=miss_count1
gate valid_lock_nand      nand2  A=net:u_demod.u_frame_sync.decision_valid B=net:u_demod.u_frame_sync.frame_lock Y=new:valid_lock_n near=miss_count1
gate decide_lock_nor      nor2   A=new:valid_lock_n B=net:_03327_ Y=new:decide_lock near=miss_count1
gate score_pass_xor       xor2   A=new:score_fail B=tie:1 X=new:score_pass near=miss_count1
gate rotation_load_nand   nand2  A=net:net4034 B=new:score_pass Y=new:rotation_load_n near=miss_count1
gate rotation_load_inv    inv    A=new:rotation_load_n Y=new:rotation_load near=_42669_
# Position takes the relock decision from a group further off, since it has time to spare.
gate decide_o21ai         o21ai  A1=new:found_n A2=new:valid_coast_n B1=new:decide_copy_n Y=new:decide near=_42609_
gate decide_copy_inv      inv    A=net:_03328_ Y=new:decide_copy_n near=decide_o21ai
gate decided_inv          inv    A=new:decide Y=new:decided_n near=decide_o21ai
gate decide_copy_buf_inv  inv    A=new:decide_copy_n Y=new:decide_copy near=decide_o21ai
gate continued_nand       nand2  A=new:score_fail B=new:miss_count1 Y=new:continued near=_61847_
rewire _42609_/A_N           new:decide
rewire _61847_/B             new:continued
rewire _42669_/B             new:rotation_load
rewire _42670_/A2            new:rotation_load
rewire _42673_/A             new:rotation_load_n
rewire _42674_/A2            new:rotation_load_n


# MISS COUNT
# The hold multiplexers select on a decision or a halt.
gate miss_update_nand     nand2  A=net:net3110 B=new:decided_n Y=new:miss_update near=decide_o21ai
gate miss_step_nand       nand2  A=new:score_fail B=new:miss_room Y=new:miss_step_n near=miss_count0
gate miss_next0_nor       nor2   A=new:miss_step_n B=new:miss_count0 Y=new:miss_next0 near=miss_count0
gate miss_hold0_mux       mux2   A0=new:miss_count0 A1=new:miss_next0 S=new:miss_update X=new:miss_count0_d near=miss_count0
gate miss_room_nor        nor2   A=new:locked_run_n B=new:miss_count1_buf Y=new:miss_room near=miss_step_nand
gate miss_hold1_mux       mux2   A0=new:miss_count1 A1=new:miss_next1 S=new:miss_update X=new:miss_count1_d near=miss_count1
gate miss_next1_nor       nor2   A=new:miss_step_n B=new:coasting_n Y=new:miss_next1 near=miss_hold1_mux

# FRAME START
# A coasting frame that is not accepted holds its end and defers the next frame start.
gate coast_hold_a21oi     a21oi  A1=new:decide_copy A2=new:score_pass B1=new:coasting_n Y=new:coast_hold near=u_demod.u_frame_sync.frame_start$_DFF_PP0_
gate coast_hold_inv       inv    A=new:coast_hold Y=new:coast_hold_n near=coast_hold_a21oi
gate frame_start_o21ai    o21ai  A1=net:_03330_ A2=new:coast_hold B1=new:restart_n Y=new:frame_start_d near=u_demod.u_frame_sync.frame_start$_DFF_PP0_
gate restart_nand         nand2  A=new:locked_run B=net:u_demod.u_frame_sync.frame_abort Y=new:restart_n near=frame_start_o21ai
rewire u_demod.u_frame_sync.frame_start$_DFF_PP0_/D  new:frame_start_d

# FRAME ABORT
# The halt term of 1.2 (_62458_) also aborts a coasted frame in its unique-word window. The
# abort of a coasted frame needs lock, which the halt term also implies, so the multiplexer
# passes frame_lock for it.
gate coast_abort_a21oi    a21oi  A1=new:decide_copy A2=new:coast_hold_n B1=new:decided_n Y=new:coast_abort near=u_demod.u_frame_sync.frame_abort$_DFF_PP0_
gate frame_abort_mux      mux2   A0=pin:u_demod.u_frame_sync.frame_abort$_DFF_PP0_/D A1=new:lock_copy S=new:coast_abort X=new:frame_abort_d near=coast_abort_a21oi
rewire u_demod.u_frame_sync.frame_abort$_DFF_PP0_/D  new:frame_abort_d

# FRAME END
gate frame_end_mux        mux2   A0=pin:u_demod.u_frame_sync.frame_end$_DFF_PP0_/D A1=new:coast_end S=new:coasting X=new:frame_end_d near=u_demod.u_frame_sync.frame_end$_DFF_PP0_
gate coast_end_nor        nor2   A=new:halt B=new:coast_hold Y=new:coast_end near=frame_end_mux
gate coasting_inv         inv    A=new:coasting_n Y=new:coasting near=frame_end_mux
rewire u_demod.u_frame_sync.frame_end$_DFF_PP0_/D  new:frame_end_d

# EARLY TERMS
# These follow registers only, so they may come from groups further away.
gate valid_coast_o21ai    o21ai  A1=new:miss_count0 A2=new:miss_count1_buf B1=net:u_demod.u_frame_sync.decision_valid Y=new:valid_coast_n
gate window_closed_mux    mux2   A0=tie:0 A1=new:coasting_n S=net:u_demod.u_frame_sync.position[11] X=new:window_closed
rewire _62458_/A             new:window_closed
# The miss count flops drive the relock term near them, and a buffered copy elsewhere.
gate miss_count1_inv      inv    A=new:miss_count1 Y=new:miss_count1_n
gate miss_count1_buf_inv  inv    A=new:miss_count1_n Y=new:miss_count1_buf near=miss_count1_inv
gate coasting_nor         nor2   A=new:miss_count0 B=new:miss_count1_buf Y=new:coasting_n
gate locked_run_nand      nand2  A=net:net3110 B=new:lock_copy Y=new:locked_run_n
# The frame lock flop drives the decision near it, and a copy for the slower terms.
gate lock_copy_inv        inv    A=net:_30830_ Y=new:lock_copy
gate locked_run_inv       inv    A=new:locked_run_n Y=new:locked_run
# The halt net of the base drives seven loads, so the change takes its own copy.
gate halt_copy_inv        inv    A=net:net3110 Y=new:halt
