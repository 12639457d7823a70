Run t1: run s10's routed layouts timed at the 1 GHz core clock
==============================================================

What was run
------------

The routed netlists of run s10 (``make signoff`` on a clean clone of commit 5759ece, release
2.0), base and late change, with the sign-off command's extracted parasitics of that run
(``parasitics/SS.spef`` and ``parasitics/FF.spef``), timed by ``scripts/timing_endpoints.tcl``
with the functional constraints at a core clock period of 1000 ps (``constraints/func.sdc`` of
this commit; everything else in them as in release 2.0). No new layout. Each revision was timed
in two sessions of its own: setup at SS, listing every endpoint below 0 ps, and hold at FF,
listing every endpoint below +10 ps. The same script is ``make endpoints`` on a build
(``ENDPOINT_SETUP_PS`` and ``ENDPOINT_HOLD_PS`` state the slack below which an endpoint is
listed); ``make endpoints-bad`` shows it refusing constraints without clocks
(``ENDPOINTS FAIL: no timed setup path``).

Each endpoint takes the first class that fits it, in this order: crossing and reset bounds
(start at ``rst_n`` or ``reg_rst_n``, or start and end on different clocks); port input into a
clock gate's enable; port input into a register; output port; memory clock gate enable (a gate
whose output drives a macro's clock pin); memory output (start at a macro); the late change
through its spares (a path through a ``spare_*`` cell); lookup compare and decision (end in the
lookup unit); posting context loop (end in the posting unit, or at a context macro's input from
it); register counters (end in the register block); other.

Counts
------

Setup at SS, endpoints below 0 ps; hold at FF, endpoints below +10 ps. Worst slack of the class
in brackets.

=============================  ====================  ====================
class                          base                  late change
=============================  ====================  ====================
port input, clock-gate enable  10 (-32.3 ps)         10 (-32.3 ps)
port input, register           0                     0
output port                    0                     0
memory clock gate enable       0                     0
memory output                  0                     0
lookup compare and decision    0                     1 (-9.4 ps)
posting context loop           1 (-17.9 ps)          1 (-17.9 ps)
register counters              8 (-14.4 ps)          8 (-14.4 ps)
crossing and reset bounds      0                     0
late change through spares     0                     4 (-123.8 ps)
other                          4 (-10.9 ps)          4 (-10.9 ps)
all setup                      23 (-32.3 ps)         28 (-123.8 ps)
hold below +10 ps (FF)         3 (+5.9 ps), port     3 (+5.9 ps), port
                               input into register   input into register
=============================  ====================  ====================

Reading
-------

- Port inputs into clock-gate enables: ``cmd_out_ready`` into the staging output stage's head and
  spare gates, ``cpl_in_valid`` into the eight completion queue slot gates. The gate's clock
  arrives 175 ps ahead of the mean arrival at the registers (197.7 against 372.3 ps) and its
  setup is 69 ps, so 147 ps of logic after the 590 ps outside misses by 32 ps. The west inputs
  that feed gates (``cap_in_valid``, ``rsp_out_ready``) have 120 ps more and pass.
- The late change: its event reaches the four rewired registers through the compare of the
  whole lookup cycle and then the spare gate (86.8 ps for the OR2x2 and its wire), 123.8 ps late
  at ``decision_send``; ``cnt_retry_hit``, whose next state is that event, misses by 9.4 ps.
- Posting context loop: the next pointer of the context write-back, a ripple of ten AND2 cells
  after the read-forward select, into a context register file's write data (-17.9 ps).
- Register counters: the 32-bit counter increments (carry chains of OR3 cells), -2.8 to
  -14.4 ps.
- Other: the capsule parser's digest compare into ``lk_req_err`` and ``cnt_digest_err``
  (-10.9 and -0.2 ps) and the sweeper's cancel compares of lanes 0 and 7 (-3.8 and -0.2 ps).
- No memory clock gate enable is listed; the memory output,
  output port and crossing classes pass.
- Hold: three completion data inputs into their queue slots at +5.9 to +9.9 ps; none below 0.

The layout of run s10 was repaired for 1.176 ns, so the small misses (register counters,
posting, other) are those that a flow aiming at 1.000 ns is expected to repair by sizing and
threshold-voltage swaps; the first two classes are structural, and the RTL changes of the 1 GHz
grade address them (the plan's section on the 1 GHz speed grade).

Endpoints
---------

The ENDPOINT and CLASS lines of the four sessions, as printed.

Base::

   ENDPOINT SS setup port_to_gate_enable     -32.3 ps u_stage_buf.u_spare_gate.u_icg/ENA <- cmd_out_ready
   ENDPOINT SS setup port_to_gate_enable     -26.4 ps u_cpl_rx.g_queue[6].u_queue_gate.u_icg/ENA <- cpl_in_valid
   ENDPOINT SS setup port_to_gate_enable     -23.4 ps u_stage_buf.u_head_gate.u_icg/ENA <- cmd_out_ready
   ENDPOINT SS setup port_to_gate_enable     -21.9 ps u_cpl_rx.g_queue[5].u_queue_gate.u_icg/ENA <- cpl_in_valid
   ENDPOINT SS setup port_to_gate_enable     -21.7 ps u_cpl_rx.g_queue[4].u_queue_gate.u_icg/ENA <- cpl_in_valid
   ENDPOINT SS setup posting_context         -17.9 ps u_ctx_store.u_sq_bank0.u_macro/wdata_in[46] <- u_post.forward_q$_DFF_P_/QN
   ENDPOINT SS setup port_to_gate_enable     -17.0 ps u_cpl_rx.g_queue[0].u_queue_gate.u_icg/ENA <- cpl_in_valid
   ENDPOINT SS setup register_counters       -14.4 ps u_regs.counter_q[10][30]$_DFF_P_/D <- u_regs.counter_step[10][1]$_DFF_P_/QN
   ENDPOINT SS setup port_to_gate_enable     -12.2 ps u_cpl_rx.g_queue[1].u_queue_gate.u_icg/ENA <- cpl_in_valid
   ENDPOINT SS setup port_to_gate_enable     -11.8 ps u_cpl_rx.g_queue[2].u_queue_gate.u_icg/ENA <- cpl_in_valid
   ENDPOINT SS setup register_counters       -11.2 ps u_regs.counter_q[0][31]$_DFF_P_/D <- u_regs.counter_q[0][1]$_DFF_P_/QN
   ENDPOINT SS setup other                   -10.9 ps u_cap_parser.lk_req_err[1]$_DFFE_PP_/D <- u_cap_parser.beat_q[196]$_DFF_P_/QN
   ENDPOINT SS setup register_counters       -10.3 ps u_regs.counter_q[6][31]$_DFF_P_/D <- u_regs.counter_q[6][1]$_DFF_P_/QN
   ENDPOINT SS setup register_counters        -9.6 ps u_regs.counter_q[3][31]$_DFF_P_/D <- u_regs.counter_q[3][1]$_DFF_P_/QN
   ENDPOINT SS setup port_to_gate_enable      -6.0 ps u_cpl_rx.g_queue[3].u_queue_gate.u_icg/ENA <- cpl_in_valid
   ENDPOINT SS setup register_counters        -5.5 ps u_regs.counter_q[10][31]$_DFF_P_/D <- u_regs.counter_step[10][1]$_DFF_P_/QN
   ENDPOINT SS setup port_to_gate_enable      -5.3 ps u_cpl_rx.g_queue[7].u_queue_gate.u_icg/ENA <- cpl_in_valid
   ENDPOINT SS setup register_counters        -5.0 ps u_regs.counter_q[7][31]$_DFF_P_/D <- u_regs.counter_q[7][1]$_DFF_P_/QN
   ENDPOINT SS setup other                    -3.8 ps u_sweeper.g_lane[0].cancel$_DFFE_PP_/D <- u_cpl_rx.pending_tag[32]$_DFFE_PP_/QN
   ENDPOINT SS setup register_counters        -3.0 ps u_regs.counter_q[4][31]$_DFF_P_/D <- u_regs.counter_q[4][1]$_DFF_P_/QN
   ENDPOINT SS setup register_counters        -2.8 ps u_regs.counter_q[2][31]$_DFF_P_/D <- u_regs.counter_q[2][1]$_DFF_P_/QN
   ENDPOINT SS setup other                    -0.2 ps u_cap_parser.cnt_digest_err$_SDFF_PP0_/D <- u_cap_parser.beat_q[196]$_DFF_P_/QN
   ENDPOINT SS setup other                    -0.2 ps u_sweeper.g_lane[7].cancel$_DFFE_PP_/D <- u_cap_parser.lk_req_err[1]$_DFFE_PP_/QN
   CLASS SS setup port_to_gate_enable     10 worst    -32.3 ps at u_stage_buf.u_spare_gate.u_icg/ENA
   CLASS SS setup port_to_register         0
   CLASS SS setup port_to_port             0
   CLASS SS setup output_port              0
   CLASS SS setup memory_gate_enable       0
   CLASS SS setup memory_output            0
   CLASS SS setup lookup_decision          0
   CLASS SS setup posting_context          1 worst    -17.9 ps at u_ctx_store.u_sq_bank0.u_macro/wdata_in[46]
   CLASS SS setup register_counters        8 worst    -14.4 ps at u_regs.counter_q[10][30]$_DFF_P_/D
   CLASS SS setup crossing_reset           0
   CLASS SS setup late_change_spares       0
   CLASS SS setup other                    4 worst    -10.9 ps at u_cap_parser.lk_req_err[1]$_DFFE_PP_/D
   ENDPOINT FF hold port_to_register          5.9 ps u_cpl_rx.g_queue[2].cqe[98]$_DFF_P_/D <- cpl_in_data[98]
   ENDPOINT FF hold port_to_register          7.1 ps u_cpl_rx.g_queue[1].cqe[86]$_DFF_P_/D <- cpl_in_data[86]
   ENDPOINT FF hold port_to_register          9.9 ps u_cpl_rx.g_queue[1].cqe[15]$_DFF_P_/D <- cpl_in_data[15]
   CLASS FF hold port_to_gate_enable      0
   CLASS FF hold port_to_register         3 worst      5.9 ps at u_cpl_rx.g_queue[2].cqe[98]$_DFF_P_/D
   CLASS FF hold port_to_port             0
   CLASS FF hold output_port              0
   CLASS FF hold memory_gate_enable       0
   CLASS FF hold memory_output            0
   CLASS FF hold lookup_decision          0
   CLASS FF hold posting_context          0
   CLASS FF hold register_counters        0
   CLASS FF hold crossing_reset           0
   CLASS FF hold late_change_spares       0
   CLASS FF hold other                    0

Late change::

   ENDPOINT SS setup late_change_spares     -123.8 ps u_lookup.decision_send$_DFF_P_/D <- u_tag_table.g_macro[7].entry[6]$_DFF_P_/QN
   ENDPOINT SS setup late_change_spares      -86.0 ps u_lookup.alloc_pending$_DFFE_PP_/D <- u_tag_table.g_macro[7].entry[6]$_DFF_P_/QN
   ENDPOINT SS setup late_change_spares      -43.2 ps u_lookup.cnt_replay$_DFF_P_/D <- u_tag_table.g_macro[7].entry[6]$_DFF_P_/QN
   ENDPOINT SS setup late_change_spares      -43.2 ps u_lookup.decision_replay$_DFF_P_/D <- u_tag_table.g_macro[7].entry[6]$_DFF_P_/QN
   ENDPOINT SS setup port_to_gate_enable     -32.3 ps u_stage_buf.u_spare_gate.u_icg/ENA <- cmd_out_ready
   ENDPOINT SS setup port_to_gate_enable     -26.4 ps u_cpl_rx.g_queue[6].u_queue_gate.u_icg/ENA <- cpl_in_valid
   ENDPOINT SS setup port_to_gate_enable     -23.4 ps u_stage_buf.u_head_gate.u_icg/ENA <- cmd_out_ready
   ENDPOINT SS setup port_to_gate_enable     -21.9 ps u_cpl_rx.g_queue[5].u_queue_gate.u_icg/ENA <- cpl_in_valid
   ENDPOINT SS setup port_to_gate_enable     -21.7 ps u_cpl_rx.g_queue[4].u_queue_gate.u_icg/ENA <- cpl_in_valid
   ENDPOINT SS setup posting_context         -17.9 ps u_ctx_store.u_sq_bank0.u_macro/wdata_in[46] <- u_post.forward_q$_DFF_P_/QN
   ENDPOINT SS setup port_to_gate_enable     -17.0 ps u_cpl_rx.g_queue[0].u_queue_gate.u_icg/ENA <- cpl_in_valid
   ENDPOINT SS setup register_counters       -14.4 ps u_regs.counter_q[10][30]$_DFF_P_/D <- u_regs.counter_step[10][1]$_DFF_P_/QN
   ENDPOINT SS setup port_to_gate_enable     -12.2 ps u_cpl_rx.g_queue[1].u_queue_gate.u_icg/ENA <- cpl_in_valid
   ENDPOINT SS setup port_to_gate_enable     -11.8 ps u_cpl_rx.g_queue[2].u_queue_gate.u_icg/ENA <- cpl_in_valid
   ENDPOINT SS setup register_counters       -11.2 ps u_regs.counter_q[0][31]$_DFF_P_/D <- u_regs.counter_q[0][1]$_DFF_P_/QN
   ENDPOINT SS setup other                   -10.9 ps u_cap_parser.lk_req_err[1]$_DFFE_PP_/D <- u_cap_parser.beat_q[196]$_DFF_P_/QN
   ENDPOINT SS setup register_counters       -10.3 ps u_regs.counter_q[6][31]$_DFF_P_/D <- u_regs.counter_q[6][1]$_DFF_P_/QN
   ENDPOINT SS setup register_counters        -9.6 ps u_regs.counter_q[3][31]$_DFF_P_/D <- u_regs.counter_q[3][1]$_DFF_P_/QN
   ENDPOINT SS setup lookup_decision          -9.4 ps u_lookup.cnt_retry_hit$_DFF_P_/D <- u_tag_table.g_macro[7].entry[6]$_DFF_P_/QN
   ENDPOINT SS setup port_to_gate_enable      -6.0 ps u_cpl_rx.g_queue[3].u_queue_gate.u_icg/ENA <- cpl_in_valid
   ENDPOINT SS setup register_counters        -5.5 ps u_regs.counter_q[10][31]$_DFF_P_/D <- u_regs.counter_step[10][1]$_DFF_P_/QN
   ENDPOINT SS setup port_to_gate_enable      -5.3 ps u_cpl_rx.g_queue[7].u_queue_gate.u_icg/ENA <- cpl_in_valid
   ENDPOINT SS setup register_counters        -5.0 ps u_regs.counter_q[7][31]$_DFF_P_/D <- u_regs.counter_q[7][1]$_DFF_P_/QN
   ENDPOINT SS setup other                    -3.8 ps u_sweeper.g_lane[0].cancel$_DFFE_PP_/D <- u_cpl_rx.pending_tag[32]$_DFFE_PP_/QN
   ENDPOINT SS setup register_counters        -3.0 ps u_regs.counter_q[4][31]$_DFF_P_/D <- u_regs.counter_q[4][1]$_DFF_P_/QN
   ENDPOINT SS setup register_counters        -2.8 ps u_regs.counter_q[2][31]$_DFF_P_/D <- u_regs.counter_q[2][1]$_DFF_P_/QN
   ENDPOINT SS setup other                    -0.2 ps u_cap_parser.cnt_digest_err$_SDFF_PP0_/D <- u_cap_parser.beat_q[196]$_DFF_P_/QN
   ENDPOINT SS setup other                    -0.2 ps u_sweeper.g_lane[7].cancel$_DFFE_PP_/D <- u_cap_parser.lk_req_err[1]$_DFFE_PP_/QN
   CLASS SS setup port_to_gate_enable     10 worst    -32.3 ps at u_stage_buf.u_spare_gate.u_icg/ENA
   CLASS SS setup port_to_register         0
   CLASS SS setup port_to_port             0
   CLASS SS setup output_port              0
   CLASS SS setup memory_gate_enable       0
   CLASS SS setup memory_output            0
   CLASS SS setup lookup_decision          1 worst     -9.4 ps at u_lookup.cnt_retry_hit$_DFF_P_/D
   CLASS SS setup posting_context          1 worst    -17.9 ps at u_ctx_store.u_sq_bank0.u_macro/wdata_in[46]
   CLASS SS setup register_counters        8 worst    -14.4 ps at u_regs.counter_q[10][30]$_DFF_P_/D
   CLASS SS setup crossing_reset           0
   CLASS SS setup late_change_spares       4 worst   -123.8 ps at u_lookup.decision_send$_DFF_P_/D
   CLASS SS setup other                    4 worst    -10.9 ps at u_cap_parser.lk_req_err[1]$_DFFE_PP_/D
   ENDPOINT FF hold port_to_register          5.9 ps u_cpl_rx.g_queue[2].cqe[98]$_DFF_P_/D <- cpl_in_data[98]
   ENDPOINT FF hold port_to_register          7.1 ps u_cpl_rx.g_queue[1].cqe[86]$_DFF_P_/D <- cpl_in_data[86]
   ENDPOINT FF hold port_to_register          9.9 ps u_cpl_rx.g_queue[1].cqe[15]$_DFF_P_/D <- cpl_in_data[15]
   CLASS FF hold port_to_gate_enable      0
   CLASS FF hold port_to_register         3 worst      5.9 ps at u_cpl_rx.g_queue[2].cqe[98]$_DFF_P_/D
   CLASS FF hold port_to_port             0
   CLASS FF hold output_port              0
   CLASS FF hold memory_gate_enable       0
   CLASS FF hold memory_output            0
   CLASS FF hold lookup_decision          0
   CLASS FF hold posting_context          0
   CLASS FF hold register_counters        0
   CLASS FF hold crossing_reset           0
   CLASS FF hold late_change_spares       0
   CLASS FF hold other                    0

Worst path of each class
------------------------

The lines of each path that carry the clock, the cells and the slack (``report_checks -fields
{slew cap fanout}``); the columns are fanout, capacitance (fF), slew, delay and time (ps).

fatsia_cpe, SS, port_to_gate_enable::

   Startpoint: cmd_out_ready (input port clocked by clk)
   Endpoint: u_stage_buf.u_spare_gate.u_icg
             (rising clock gating-check end-point clocked by clk)
                           0.0    0.0   clock clk (rise edge)
                         372.3  372.3   clock network delay (propagated)
                         590.0  962.3 v input external delay
        1    4.5   25.7   10.1  972.5 v cmd_out_ready (in)
        3    2.9   10.7   20.7  993.1 v input307/Y (BUFx6f_ASAP7_75t_SL)
        2    1.8   40.3   65.4 1058.5 v hold10489/Y (HB2xp67_ASAP7_75t_R)
        2    1.7   31.2   23.9 1082.4 ^ _40313_/Y (INVx1_ASAP7_75t_L)
        2   10.5   40.0   37.3 1119.7 ^ _40314_/Y (AND3x4_ASAP7_75t_SL)
                   43.1    6.1 1125.9 ^ u_stage_buf.u_spare_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                        1000.0 1000.0   clock clk (rise edge)
                         197.7 1197.7   clock network delay (propagated)
                               1162.7 ^ u_stage_buf.u_spare_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
                         -69.1 1093.6   library setup time
                                -32.3   slack (VIOLATED)

fatsia_cpe, SS, posting_context::

   Startpoint: u_post.forward_q$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_ctx_store.u_sq_bank0.u_macro
             (rising edge-triggered flip-flop clocked by clk)
                           0.0    0.0   clock clk (rise edge)
                         387.3  387.3   clock network delay (propagated)
                   31.3    0.0  387.3 ^ u_post.forward_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        3    2.6   52.8  105.0  492.3 v u_post.forward_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       16    9.3  144.7   86.0  578.4 ^ rebuffer2030/Y (INVx1_ASAP7_75t_R)
        4    2.3   49.6  101.3  679.6 ^ _36774_/Y (AO332x1_ASAP7_75t_R)
        3    1.3   18.2   40.6  720.3 ^ _36853_/Y (AND2x2_ASAP7_75t_R)
        3    1.5   19.0   34.1  754.4 ^ _36857_/Y (AND2x2_ASAP7_75t_R)
        4    2.1   23.5   36.8  791.2 ^ _36861_/Y (AND2x2_ASAP7_75t_R)
        3    1.4   17.8   35.5  826.7 ^ _36878_/Y (AND2x2_ASAP7_75t_R)
        3    1.4   18.8   33.4  860.1 ^ _36882_/Y (AND2x2_ASAP7_75t_R)
        3    1.3   18.2   33.2  893.3 ^ _36886_/Y (AND2x2_ASAP7_75t_R)
        4    2.2   24.3   36.6  929.9 ^ _36890_/Y (AND2x2_ASAP7_75t_R)
        3    1.3   29.5   45.7  975.6 ^ _36897_/Y (AND3x1_ASAP7_75t_R)
        3    1.5   19.3   38.0 1013.6 ^ _36902_/Y (AND2x2_ASAP7_75t_R)
        3    1.9   22.5   36.4 1050.0 ^ _36906_/Y (AND2x2_ASAP7_75t_R)
        1    0.4   10.7   12.9 1062.9 v _36907_/Y (INVx1_ASAP7_75t_R)
        3   11.7   79.5   89.6 1152.6 v _36908_/Y (OA211x2_ASAP7_75t_R)
        2   19.1  115.5  108.3 1260.9 v _36909_/Y (AO21x2_ASAP7_75t_R)
                   88.1    8.8 1269.6 v u_ctx_store.u_sq_bank0.u_macro/wdata_in[46] (fakeregfile_128x64)
                        1000.0 1000.0   clock clk (rise edge)
                         304.4 1304.4   clock network delay (propagated)
                               1301.8 ^ u_ctx_store.u_sq_bank0.u_macro/wclk (fakeregfile_128x64)
                         -50.0 1251.8   library setup time
                                -17.9   slack (VIOLATED)

fatsia_cpe, SS, register_counters::

   Startpoint: u_regs.counter_step[10][1]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_regs.counter_q[10][30]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
                           0.0    0.0   clock clk (rise edge)
                         411.4  411.4   clock network delay (propagated)
                   35.6    0.0  411.4 ^ u_regs.counter_step[10][1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        3    2.3   50.3  104.0  515.4 v u_regs.counter_step[10][1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        2    1.5   21.4   66.2  581.6 ^ _53654_/Y (XOR2x2_ASAP7_75t_R)
        2    1.1   19.3   12.5  594.0 v _53655_/Y (NAND2x1_ASAP7_75t_L)
        2    1.8   17.5   25.5  619.6 v _53658_/Y (OA21x2_ASAP7_75t_L)
        3    3.0   24.9   38.4  658.0 v _53661_/Y (MAJx2_ASAP7_75t_L)
        2    1.9   19.5   38.3  696.3 v _53665_/Y (MAJx2_ASAP7_75t_L)
        3    1.6   22.6   32.6  728.8 v _53672_/Y (OR3x1_ASAP7_75t_SL)
        4    2.6   21.0   34.4  763.3 v _53674_/Y (OR2x2_ASAP7_75t_L)
        3    2.5   28.7   36.7  799.9 v _53680_/Y (OR3x1_ASAP7_75t_SL)
        3    3.0   46.9   23.2  823.1 ^ _53683_/Y (NOR2x1_ASAP7_75t_SL)
        3    1.4   20.5   10.8  833.9 v _53686_/Y (NAND2x1_ASAP7_75t_SL)
        1    0.7   11.0   32.2  866.1 v hold11224/Y (BUFx2_ASAP7_75t_R)
        3    7.0   40.1   44.5  910.6 v _53694_/Y (OR3x2_ASAP7_75t_SL)
        3    2.6   41.4   26.6  937.2 ^ _53696_/Y (NOR2x1_ASAP7_75t_SL)
        5    3.3   32.2   17.7  954.9 v _53699_/Y (NAND2x1_ASAP7_75t_SL)
        4    2.8   30.7   39.1  994.1 v _53703_/Y (OR3x1_ASAP7_75t_SL)
        4    2.4   28.2   37.5 1031.6 v _53710_/Y (OR3x1_ASAP7_75t_SL)
        4    3.1   32.9   39.8 1071.4 v _53716_/Y (OR3x1_ASAP7_75t_SL)
        5    4.8   46.2   47.0 1118.3 v _53721_/Y (OR3x1_ASAP7_75t_SL)
        4    2.8   31.0   42.6 1160.9 v _53725_/Y (OR3x1_ASAP7_75t_SL)
        3    1.6   23.1   33.9 1194.8 v _53731_/Y (OR3x1_ASAP7_75t_SL)
        3    2.3   27.1   35.4 1230.1 v _53739_/Y (OR3x1_ASAP7_75t_SL)
        3    2.0   44.4   22.2 1252.3 ^ _53741_/Y (NOR2x1_ASAP7_75t_L)
        2    1.1   14.1   27.6 1279.9 ^ _53744_/Y (AND2x2_ASAP7_75t_L)
        2    0.9   11.3   10.0 1289.9 v _53745_/Y (INVx1_ASAP7_75t_L)
        1    0.5   20.1   53.5 1343.4 v _53746_/Y (OA211x2_ASAP7_75t_R)
                   20.1    0.0 1343.4 v u_regs.counter_q[10][30]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                        1000.0 1000.0   clock clk (rise edge)
                         340.8 1340.8   clock network delay (propagated)
                               1356.2 ^ u_regs.counter_q[10][30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                         -27.2 1329.0   library setup time
                                -14.4   slack (VIOLATED)

fatsia_cpe, SS, other::

   Startpoint: u_cap_parser.beat_q[196]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_cap_parser.lk_req_err[1]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
                           0.0    0.0   clock clk (rise edge)
                         365.2  365.2   clock network delay (propagated)
                   15.0    0.0  365.2 ^ u_cap_parser.beat_q[196]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_R)
        2    6.4   42.0   83.8  449.1 ^ u_cap_parser.beat_q[196]$_DFF_P_/QN (SDFHx4_ASAP7_75t_R)
       10   16.2   90.9   68.3  517.3 ^ rebuffer7650/Y (BUFx3_ASAP7_75t_R)
        9   10.9   61.4   66.7  584.1 v rebuffer7678/Y (INVx3_ASAP7_75t_R)
        6   16.8   73.3   67.4  651.5 v rebuffer9249/Y (BUFx3_ASAP7_75t_R)
        1    1.9   32.2   81.2  732.7 v _50747_/Y (AO32x1_ASAP7_75t_R)
        5   13.8   77.3   42.8  775.4 ^ rebuffer6557/Y (INVx3_ASAP7_75t_R)
        2    1.1   30.6   39.6  815.0 v rebuffer3665/Y (INVx1_ASAP7_75t_R)
        1    0.9   21.2   50.4  865.5 v _51162_/Y (AO32x1_ASAP7_75t_R)
        2    4.4   41.7   67.0  932.5 ^ _51164_/Y (XOR2x2_ASAP7_75t_R)
        1    1.9   21.6   54.0  986.5 v _51169_/Y (XOR2x2_ASAP7_75t_R)
        1    1.4   22.8   44.3 1030.8 v _51173_/Y (XOR2x1_ASAP7_75t_R)
        2    1.5   24.5   44.4 1075.2 v _51185_/Y (XOR2x1_ASAP7_75t_R)
        1    0.7   18.2   53.5 1128.7 ^ _55941_/Y (XOR2x2_ASAP7_75t_R)
        1    0.7   22.6   44.3 1173.0 ^ _55945_/Y (AND4x1_ASAP7_75t_R)
        1    1.5   26.6   38.7 1211.7 ^ _55953_/Y (AND5x1_ASAP7_75t_SL)
        1    2.6   24.9   35.2 1246.9 ^ _55962_/Y (AND5x2_ASAP7_75t_SL)
        1    1.4   23.8   33.7 1280.6 ^ _55995_/Y (AND4x1_ASAP7_75t_SL)
        2    1.5   12.1    8.1 1288.7 v _55996_/Y (INVx2_ASAP7_75t_SL)
        1    0.6   18.7   25.6 1314.3 v _55999_/Y (AO32x1_ASAP7_75t_SL)
                   18.7    0.1 1314.4 v u_cap_parser.lk_req_err[1]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)
                        1000.0 1000.0   clock clk (rise edge)
                         338.6 1338.6   clock network delay (propagated)
                               1325.7 ^ u_cap_parser.lk_req_err[1]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)
                         -22.2 1303.5   library setup time
                                -10.9   slack (VIOLATED)

fatsia_cpe_eco, SS, late_change_spares::

   Startpoint: u_tag_table.g_macro[7].entry[6]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_lookup.decision_send$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
                           0.0    0.0   clock clk (rise edge)
                         384.8  384.8   clock network delay (propagated)
                   23.8    0.0  384.8 ^ u_tag_table.g_macro[7].entry[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        2    8.2  111.5  137.7  522.4 v u_tag_table.g_macro[7].entry[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        1   10.5  176.5  116.5  638.9 ^ rebuffer7221/Y (INVx1_ASAP7_75t_R)
        3    9.3  140.4  120.8  759.7 v rebuffer7222/Y (INVx1_ASAP7_75t_R)
        1    1.0   59.0   49.0  808.8 ^ _59250_/Y (OAI22x1_ASAP7_75t_R)
        1    0.8   17.0   65.8  874.6 v _59251_/Y (XNOR2x2_ASAP7_75t_R)
        1    1.6   32.4   66.6  941.2 v _59256_/Y (OR4x1_ASAP7_75t_R)
        1    1.2   27.8   68.9 1010.1 v _59275_/Y (OR4x1_ASAP7_75t_R)
        2    1.3   25.7   22.5 1032.6 ^ _59276_/Y (INVx1_ASAP7_75t_R)
        2    1.1   28.3   43.9 1076.5 ^ _59548_/Y (AO32x1_ASAP7_75t_R)
        1    0.7   17.5   36.3 1112.8 ^ _59550_/Y (AO33x2_ASAP7_75t_L)
        1    0.8   21.3   22.0 1134.8 ^ _59551_/Y (AO331x1_ASAP7_75t_L)
        3    3.1   35.9   26.6 1161.5 ^ _59554_/Y (OR3x1_ASAP7_75t_SL)
        1    0.7   17.9    8.6 1170.1 v _59555_/Y (NAND2x1_ASAP7_75t_SL)
        2    2.1   20.1   35.5 1205.7 v _59578_/Y (OR3x2_ASAP7_75t_SL)
        2    2.5   35.8   19.4 1225.1 ^ _59802_/Y (NOR2x1_ASAP7_75t_SL)
        1    1.2   18.6   12.0 1237.0 v _59985_/Y (INVx1_ASAP7_75t_SL)
        4   10.9  116.0   54.7 1291.7 ^ _59986_/Y (AOI21x1_ASAP7_75t_SL)
        1    9.8   82.1   86.8 1378.6 ^ spare_2_or2/Y (OR2x2_ASAP7_75t_R)
                   83.5    6.2 1384.8 ^ u_lookup.decision_send$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                        1000.0 1000.0   clock clk (rise edge)
                         323.3 1323.3   clock network delay (propagated)
                               1311.1 ^ u_lookup.decision_send$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                         -50.1 1261.0   library setup time
                               -123.8   slack (VIOLATED)

fatsia_cpe_eco, SS, lookup_decision::

   Startpoint: u_tag_table.g_macro[7].entry[6]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_lookup.cnt_retry_hit$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
                           0.0    0.0   clock clk (rise edge)
                         384.8  384.8   clock network delay (propagated)
                   23.8    0.0  384.8 ^ u_tag_table.g_macro[7].entry[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        2    8.2  111.5  137.7  522.4 v u_tag_table.g_macro[7].entry[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        1   10.5  176.5  116.5  638.9 ^ rebuffer7221/Y (INVx1_ASAP7_75t_R)
        3    9.3  140.4  120.8  759.7 v rebuffer7222/Y (INVx1_ASAP7_75t_R)
        1    1.0   59.0   49.0  808.8 ^ _59250_/Y (OAI22x1_ASAP7_75t_R)
        1    0.8   17.0   65.8  874.6 v _59251_/Y (XNOR2x2_ASAP7_75t_R)
        1    1.6   32.4   66.6  941.2 v _59256_/Y (OR4x1_ASAP7_75t_R)
        1    1.2   27.8   68.9 1010.1 v _59275_/Y (OR4x1_ASAP7_75t_R)
        2    1.3   25.7   22.5 1032.6 ^ _59276_/Y (INVx1_ASAP7_75t_R)
        2    1.1   28.3   43.9 1076.5 ^ _59548_/Y (AO32x1_ASAP7_75t_R)
        1    0.7   17.5   36.3 1112.8 ^ _59550_/Y (AO33x2_ASAP7_75t_L)
        1    0.8   21.3   22.0 1134.8 ^ _59551_/Y (AO331x1_ASAP7_75t_L)
        3    3.1   35.9   26.6 1161.5 ^ _59554_/Y (OR3x1_ASAP7_75t_SL)
        1    0.7   17.9    8.6 1170.1 v _59555_/Y (NAND2x1_ASAP7_75t_SL)
        2    2.1   20.1   35.5 1205.7 v _59578_/Y (OR3x2_ASAP7_75t_SL)
        2    2.5   35.8   19.4 1225.1 ^ _59802_/Y (NOR2x1_ASAP7_75t_SL)
        1    1.2   18.6   12.0 1237.0 v _59985_/Y (INVx1_ASAP7_75t_SL)
        4   10.9  116.0   54.7 1291.7 ^ _59986_/Y (AOI21x1_ASAP7_75t_SL)
                  116.4    3.9 1295.7 ^ u_lookup.cnt_retry_hit$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
                        1000.0 1000.0   clock clk (rise edge)
                         331.7 1331.7   clock network delay (propagated)
                               1335.0 ^ u_lookup.cnt_retry_hit$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
                         -48.7 1286.3   library setup time
                                 -9.4   slack (VIOLATED)

fatsia_cpe, FF, port_to_register::

   Startpoint: cpl_in_data[98] (input port clocked by clk)
   Endpoint: u_cpl_rx.g_queue[2].cqe[98]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
                           0.0    0.0   clock clk (rise edge)
                         190.1  190.1   clock network delay (propagated)
                           0.0  190.1 v input external delay
        1    0.7    6.6    0.6  190.8 v cpl_in_data[98] (in)
        4    5.1   45.4   36.8  227.6 v input433/Y (HB2xp67_ASAP7_75t_R)
                   45.8    2.4  230.0 v u_cpl_rx.g_queue[2].cqe[98]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                           0.0    0.0   clock clk (rise edge)
                         215.8  215.8   clock network delay (propagated)
                                225.8 ^ u_cpl_rx.g_queue[2].cqe[98]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                          -1.6  224.1   library hold time
                                  5.9   slack (MET)

