The two named loops at placement
================================

The plan names two loops that must each close in one cycle: the scoreboard's
retire pointer and the slice's bank-pair arbiter with the bank address mux and
the wire to the macro pins. The flow's placed timing report
(``flow/scripts/placed_report.tcl``) ends with the worst path into each, found by
the pin patterns in ``PLACED_PATHS`` of ``flow/dts_scoreboard.mk`` and
``flow/dts_slice.mk``. The excerpts below come from runs place-4 of both
partitions (``runs/runs.csv``) at the slow corner, with scan flops, clock gates,
5% OCV, the 10% derate on the typical-only macros and 25 ps setup uncertainty,
and ideal clocks. The macro timing rests on typical-only Liberty views, so the
bank-pin slack is an estimate.

.. list-table::
   :header-rows: 1

   * - Loop
     - Worst endpoint
     - Arrival (ps)
     - Slack (ps)
   * - Retire pointer (scoreboard)
     - ``u_retire/retire_seq[6]`` from ``cpl_ready``
     - 757.8
     - +81.2
   * - Bank-pair arbiter to the macro address pins (slice)
     - ``g_bank[3].u_bank/u_macro/addr_in[1]`` from ``s3_valid``
     - 445.3
     - +367.7 (estimate)

The retire pointer's worst path starts at the completion port, whose 400 ps
budget plus 30 ps for the top-level wire leaves the pointer update only the
final select behind ``cpl_ready``::

   ==== worst path to retire_pointer (u_retire/retire_seq*/D, 16 pins)
   Startpoint: cpl_ready (input port clocked by clk)
   Endpoint: u_retire/retire_seq[6]$_SDFFE_PN0P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Corner: slow
   
   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                    0.0    0.0    0.0   clock clk (rise edge)
                           0.0    0.0   clock network delay (ideal)
                         430.0  430.0 v input external delay
        1    6.3   41.3   22.1  452.1 v cpl_ready (in)
       26   21.9   40.4   43.0  495.1 v input119/Y (BUFx6f_ASAP7_75t_L)
       27   23.5   94.5   59.6  554.6 ^ u_retire/_4553_/Y (INVx4_ASAP7_75t_R)
        3    4.2   33.2   55.0  609.6 ^ u_retire/_8624_/Y (AO211x2_ASAP7_75t_SL)
       14   17.4  115.3   64.5  674.2 ^ u_retire/place2144/Y (BUFx2_ASAP7_75t_L)
        1    0.5   29.9   43.7  717.9 v u_retire/_8637_/Y (OAI21x1_ASAP7_75t_R)
        1    0.7   23.6   39.8  757.8 v u_retire/_8638_/Y (OA211x2_ASAP7_75t_SL)
                   23.6    0.0  757.8 v u_retire/retire_seq[6]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
                                757.8   data arrival time
   
                    0.0  888.0  888.0   clock clk (rise edge)
                           0.0  888.0   clock network delay (ideal)
                         -25.0  863.0   clock uncertainty
                           0.0  863.0   clock reconvergence pessimism
                                863.0 ^ u_retire/retire_seq[6]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
                         -24.0  839.0   library setup time
                                839.0   data required time
   -------------------------------------------------------------------------
                                839.0   data required time
                               -757.8   data arrival time
   -------------------------------------------------------------------------
                                 81.2   slack (MET)
   
   

The arbiter path is short because the S3 beat always wins a pair in the base
design, so the grant is two gates from the S3 valid flop::

   ==== worst path to bank_address (*/u_macro/addr_in*, 32 pins)
   Startpoint: s3_valid$_SDFFE_PN0N_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_bank[3].u_bank/u_macro
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Corner: slow
   
   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                    0.0    0.0    0.0   clock clk (rise edge)
                           0.0    0.0   clock network delay (ideal)
                    0.0    0.0    0.0 ^ s3_valid$_SDFFE_PN0N_/CLK (SDFHx1_ASAP7_75t_L)
        5    4.6   68.3   80.8   80.8 ^ s3_valid$_SDFFE_PN0N_/QN (SDFHx1_ASAP7_75t_L)
        2    1.1   25.3   13.1   93.9 v _08346_/Y (INVx1_ASAP7_75t_SL)
       23   22.8   51.8   47.3  141.2 v place5299/Y (BUFx5_ASAP7_75t_L)
       11    8.9   40.7   61.4  202.6 v u_bank_arb/_030_/Y (AND2x2_ASAP7_75t_SL)
       11    8.9  145.4   82.5  285.1 ^ u_bank_arb/_031_/Y (NAND2x1_ASAP7_75t_R)
        2   16.0  177.3   93.1  378.2 ^ u_bank_arb/_044_/Y (AO21x1_ASAP7_75t_SL)
        1    5.9   43.7   66.0  444.2 ^ g_bank[3].u_bank/place4661/Y (BUFx2_ASAP7_75t_L)
                   32.9    1.1  445.3 ^ g_bank[3].u_bank/u_macro/addr_in[1] (fakeram_256x64)
                                445.3   data arrival time
   
                    0.0  888.0  888.0   clock clk (rise edge)
                           0.0  888.0   clock network delay (ideal)
                         -25.0  863.0   clock uncertainty
                           0.0  863.0   clock reconvergence pessimism
                                863.0 ^ g_bank[3].u_bank/u_macro/clk (fakeram_256x64)
                         -50.0  813.0   library setup time
                                813.0   data required time
   -------------------------------------------------------------------------
                                813.0   data required time
                               -445.3   data arrival time
