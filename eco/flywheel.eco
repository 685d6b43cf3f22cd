# Names are those of the routed 1.2 netlist without the Verilog escape, so a bracket stands
# bare (net:u_demod.u_frame_sync.position[11]), where the DEF writes position\[11\]. A flop's
# Q drives the new net of the flop's own name. Base nets proved against the 1.2 RTL:
#   _03323_ found                  _03328_ decide (decision_valid & expecting)
#   net3111 halt                   _01146_ ~halt
#   _30830_ ~frame_lock            _00907_ ~decision_valid
#   net4034 ~halt & decide & found (the descriptor and rotation load), _03330_ its complement
#   _03274_ & _03269_  score_0 in 17..47     _03304_ & _03300_  score_1 in 17..47
# Spares are taken nearest first in the order of the lines, so the decision path comes first.
# Lines are placed in this order. The cells between found, the verify terms and the load come
# first and take the group next to the decision logic, and near= keeps each register's logic
# together.

# LOAD
# The load of the descriptor, frame count, position and loss is decide & continued, which the
# base held as the complement _03329_. It is built as found & expect, or a decision in lock
# that either verifies or may still coast, so that found and the verify terms enter late.
gate load_a21oi           a21oi  A1=net:_03323_ A2=new:expect B1=new:coast_or_verify Y=new:load_n
gate load_inv             inv    A=new:load_n Y=new:load
gate verify_score0_nand   nand2  A=net:_03274_ B=net:_03269_ Y=new:verify_score0
gate verify_score1_nand   nand2  A=net:_03304_ B=net:_03300_ Y=new:verify_score1
gate verify_lock_o21ai    o21ai  A1=new:verify_score0 A2=new:verify_score1 B1=new:decide_lock Y=new:verify_lock_n
gate coast_or_verify_mux  mux2   A0=tie:1 A1=new:coast_window S=new:verify_lock_n X=new:coast_or_verify
gate found_xor            xor2   A=net:_03323_ B=tie:1 X=new:found_n
gate decide_inv           inv    A=net:_03328_ Y=new:decide_n
gate decide_lock_nor      nor2   A=new:decide_n B=net:_30830_ Y=new:decide_lock
gate coast_window_nor     nor2   A=new:decide_n B=new:lock_once_n Y=new:coast_window
rewire _34340_/B             new:load_n
rewire _34344_/B             new:load_n
rewire _42655_/A2            new:load_n
rewire _61841_/A             new:load_n
rewire _34511_/A             new:load
rewire _34511_/B             new:load

# MISS COUNT FLOPS
flop miss_count0  D=new:miss_count0_d  RESET_B=pin:u_demod.u_frame_sync.frame_lock$_DFFE_PP0P_/RESET_B  near=u_demod.u_frame_sync.frame_abort$_DFF_PP0_
flop miss_count1  D=new:miss_count1_d  RESET_B=pin:u_demod.u_frame_sync.frame_lock$_DFFE_PP0P_/RESET_B  near=u_demod.u_frame_sync.frame_end$_DFF_PP0_

# EXPECT AND COAST
# A coasting frame also decides on a found unique word away from the expected position.
gate expect_nand          nand2  A=new:decide_far_n B=new:valid_coast_n Y=new:expect near=miss_count1
gate decide_far_inv       inv    A=net:_03328_ Y=new:decide_far_n near=miss_count1
gate decide_buf_inv       inv    A=new:decide_far_n Y=new:decide_buf near=miss_count1
gate decide_o21ai         o21ai  A1=new:found_n A2=new:valid_coast_n B1=new:decide_far_n Y=new:decide near=miss_count1
rewire _42609_/A_N           new:decide

# SCORE
gate unverified_nor       nor2   A=new:verify_score0 B=new:verify_score1 Y=new:unverified near=miss_count1
gate score_pass_nand      nand2  A=new:found_n B=new:unverified Y=new:score_pass near=miss_count1
gate score_fail_xor       xor2   A=new:score_pass B=tie:1 X=new:score_fail near=miss_count1
gate miss_ok_nand         nand2  A=new:unverified B=new:miss_count1 Y=new:miss_ok near=miss_count1
gate continued_mux        mux2   A0=tie:1 A1=new:miss_ok S=new:found_n X=new:continued near=miss_count1
rewire _61847_/B             new:continued

# ROTATION
# A coasted frame keeps its rotation, so the rotation load also needs a passing score.
gate rotation_load_nor    nor2   A=net:_03330_ B=new:score_fail Y=new:rotation_load near=miss_count1
gate rotation_load_inv    inv    A=new:rotation_load Y=new:rotation_load_n near=rotation_load_nor
rewire _42669_/B             new:rotation_load
rewire _42670_/A2            new:rotation_load
rewire _42673_/A             new:rotation_load_n
rewire _42674_/A2            new:rotation_load_n

# COAST HOLD
# A coasting frame that is not accepted holds its end and defers the next frame start.
gate coast_hold_a21oi     a21oi  A1=new:decide_buf A2=new:score_pass B1=new:coasting_n Y=new:coast_hold near=miss_count1

# MISS COUNT
# The hold multiplexers select on a decision or a halt.
gate miss_update_nor      nor2   A=net:net3111 B=new:decide Y=new:miss_update_n near=miss_count0
gate miss_step_nand       nand2  A=new:score_fail B=new:miss_room Y=new:miss_step_n near=miss_count0
gate miss_next0_nor       nor2   A=new:miss_step_n B=new:miss_count0 Y=new:miss_next0 near=miss_count0
gate miss_hold0_mux       mux2   A0=new:miss_next0 A1=new:miss_count0 S=new:miss_update_n X=new:miss_count0_d near=miss_count0
gate miss_next1_nor       nor2   A=new:miss_step_n B=new:coasting_n Y=new:miss_next1 near=miss_count1
gate miss_hold1_mux       mux2   A0=new:miss_next1 A1=new:miss_count1 S=new:miss_update_n X=new:miss_count1_d near=miss_count1

# FRAME ABORT
# The halt term of 1.2 (_62458_) also aborts a coasted frame in its unique-word window.
gate coast_abort_o21ai    o21ai  A1=new:decide_abort_n A2=new:coast_hold B1=new:decide Y=new:coast_abort_n near=u_demod.u_frame_sync.frame_abort$_DFF_PP0_
gate decide_abort_inv     inv    A=new:decide_buf Y=new:decide_abort_n near=coast_abort_o21ai
gate frame_abort_o21ai    o21ai  A1=net:_30830_ A2=new:coast_abort_n B1=new:halt_abort_n Y=new:frame_abort_d near=coast_abort_o21ai
gate halt_abort_inv       inv    A=pin:u_demod.u_frame_sync.frame_abort$_DFF_PP0_/D Y=new:halt_abort_n near=frame_abort_o21ai
rewire u_demod.u_frame_sync.frame_abort$_DFF_PP0_/D  new:frame_abort_d

# FRAME END
gate frame_end_mux        mux2   A0=pin:u_demod.u_frame_sync.frame_end$_DFF_PP0_/D A1=new:coast_end S=new:coasting X=new:frame_end_d near=u_demod.u_frame_sync.frame_end$_DFF_PP0_
gate coast_end_nor        nor2   A=net:net3111 B=new:coast_hold Y=new:coast_end near=frame_end_mux
rewire u_demod.u_frame_sync.frame_end$_DFF_PP0_/D  new:frame_end_d

# FRAME START
gate frame_start_o21ai    o21ai  A1=net:_03330_ A2=new:coast_hold B1=new:restart_n Y=new:frame_start_d near=u_demod.u_frame_sync.frame_start$_DFF_PP0_
gate restart_nand         nand2  A=new:locked_run B=net:u_demod.u_frame_sync.frame_abort Y=new:restart_n near=frame_start_o21ai
rewire u_demod.u_frame_sync.frame_start$_DFF_PP0_/D  new:frame_start_d

# EARLY TERMS
# These follow registers only, so they may come from groups further away.
gate miss_count1_inv      inv    A=new:miss_count1 Y=new:miss_count1_n
gate lock_once_nand       nand2  A=net:u_demod.u_frame_sync.frame_lock B=new:miss_count1_n Y=new:lock_once_n
gate window_closed_mux    mux2   A0=net:u_demod.u_frame_sync.position[11] A1=new:coasting_n S=net:u_demod.u_frame_sync.position[11] X=new:window_closed
rewire _62458_/A             new:window_closed
gate valid_coast_o21ai    o21ai  A1=new:miss_count0 A2=new:miss_count1 B1=net:u_demod.u_frame_sync.decision_valid Y=new:valid_coast_n
gate coasting_nor         nor2   A=new:miss_count0 B=new:miss_count1 Y=new:coasting_n
gate coasting_inv         inv    A=new:coasting_n Y=new:coasting
gate locked_run_nor       nor2   A=net:net3111 B=net:_30830_ Y=new:locked_run
gate miss_room_nor        nor2   A=new:locked_run_n B=new:miss_count1 Y=new:miss_room
gate locked_run_inv       inv    A=new:locked_run Y=new:locked_run_n
