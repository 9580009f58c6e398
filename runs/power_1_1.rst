Power of release 1.1
====================

The workload power of release 1.1 was broken down before any change for release 1.2. The figures come from run ``power-1.1``, ``make signoff-base`` of commit ``5e80d50`` (the layouts of release 1.1, which that commit does not change) in the project's checkout, whose sign-off runs gave 36.64 mW for the slice, 15.67 mW for the merge and 164.20 mW for the top, as in release 1.1's record. The tables are printed by ``scripts/power_breakdown.py`` from each run's instance power and its workload activity (TT corner, ``func`` mode, the whole 7,904 ns workload run). Register groups under 5 uW are left out.

The register files dominate. Each macro's Liberty charges 1.345 units of energy on every edge of ``wclk`` and of ``rclk``, which at 1.125 GHz is about 3.0 mW for each clock pin, so every macro draws 6.2 mW whether it is read, written or idle. The sign-off configuration adds the specification's 2 mW for each macro on top. The 17 macros therefore draw 139.3 mW of the 164.2 mW, and all other cells of the block about 25 mW. The goal of 147.5 mW cannot be reached from the logic alone, which would have to lose two thirds of its power.

Groups and units
----------------

The group "macros" holds the Liberty power of the macros, and the column "Added" the configuration's 2 mW for each. At the top, the partitions' power is taken from their own runs and shown as one row. The unit "added by the layout" holds the clock tree, hold, port and repair buffers, which the layout names apart from the RTL's hierarchy.


gsoa_slice
~~~~~~~~~~

36.64 mW over 7904 ns

.. code-block:: text

   ===================  =====  ===========  ============  ==========  ========  ========
   Group                Cells  Internal mW  Switching mW  Leakage mW  Added mW  Total mW
   ===================  =====  ===========  ============  ==========  ========  ========
   macros               4      24.180       0.048         0.516       8.000     32.743  
   clock tree buffers   206    0.647        0.699         0.000       0.000     1.347   
   clock gates          145    0.153        0.148         0.006       0.000     0.308   
   flops                2922   1.697        0.084         0.002       0.000     1.782   
   hold delay cells     1115   0.024        0.055         0.000       0.000     0.079   
   port buffers         715    0.022        0.061         0.000       0.000     0.083   
   combinational cells  6548   0.106        0.187         0.001       0.000     0.294   
   ===================  =====  ===========  ============  ==========  ========  ========

.. code-block:: text

   ================================================  =====  ==============================
   Unit                                              Cells  mW (without added macro power)
   ================================================  =====  ==============================
   ring interface                                    3      18.569                        
   table                                             73     6.270                         
   added by the layout (clock, hold, ports, repair)  8378   1.805                         
   triangle queue                                    2152   1.075                         
   intake                                            451    0.679                         
   converter                                         382    0.227                         
   spare cells                                       216    0.012                         
   ================================================  =====  ==============================

.. code-block:: text

   =========================  =====  =====  ===========  ================  ===================  =====
   Register group             Flops  Gated  Clock share  Mean bit toggles  Busiest bit toggles  mW   
   =========================  =====  =====  ===========  ================  ===================  =====
   u_intake.buffer_head       192    no     0.999        0.136             0.267                0.296
   u_intake.buffer_tail       192    no     0.999        0.136             0.267                0.294
   u_queue.g_entry[3].stored  501    yes    0.211        0.056             0.205                0.194
   u_queue.g_entry[2].stored  501    yes    0.207        0.056             0.205                0.192
   u_queue.g_entry[0].stored  501    yes    0.200        0.054             0.198                0.189
   u_queue.g_entry[1].stored  501    yes    0.203        0.055             0.201                0.189
   u_converter.window_newer   160    yes    0.207        0.085             0.205                0.071
   u_converter.window_older   160    yes    0.207        0.085             0.204                0.071
   u_table.next_tag           14     no     0.999        0.058             0.062                0.020
   u_table.head_tag           14     no     0.999        0.046             0.051                0.019
   u_intake.open_tag          14     no     0.999        0.001             0.004                0.018
   u_converter.slot_tag       14     no     0.999        0.001             0.004                0.018
   u_converter.issued         11     no     0.999        0.037             0.205                0.016
   u_converter.issued_more    11     no     0.999        0.037             0.205                0.016
   u_intake.open_count        11     no     0.999        0.037             0.205                0.015
   u_table.next_count         11     no     0.999        0.005             0.019                0.014
   u_table.head_count         11     no     0.999        0.002             0.009                0.014
   u_intake.open_max          10     no     0.999        0.001             0.002                0.013
   u_intake.ring_free         8      no     0.999        0.008             0.036                0.011
   u_intake.write_pointer     7      no     0.999        0.059             0.207                0.010
   u_converter.read_pointer   7      no     0.999        0.059             0.207                0.010
   u_converter.held_address   7      no     0.999        0.058             0.206                0.010
   u_intake.open_base         7      no     0.999        0.002             0.003                0.009
   u_table.entries            6      no     0.999        0.001             0.007                0.008
   u_table.write_pointer      6      no     0.999        0.001             0.004                0.008
   u_table.fetch_pointer      6      no     0.999        0.001             0.004                0.008
   u_queue.valid              4      no     0.999        0.006             0.007                0.005
   =========================  =====  =====  ===========  ================  ===================  =====


gsoa_merge
~~~~~~~~~~

15.67 mW over 7904 ns

.. code-block:: text

   ===================  =====  ===========  ============  ==========  ========  ========
   Group                Cells  Internal mW  Switching mW  Leakage mW  Added mW  Total mW
   ===================  =====  ===========  ============  ==========  ========  ========
   macros               1      6.045        0.000         0.129       2.000     8.174   
   clock tree buffers   212    0.399        0.822         0.001       0.000     1.222   
   clock gates          8      0.011        0.003         0.000       0.000     0.014   
   flops                5117   3.043        0.229         0.006       0.000     3.278   
   hold delay cells     587    0.013        0.018         0.000       0.000     0.030   
   port buffers         3056   0.178        0.752         0.015       0.000     0.945   
   combinational cells  6042   0.562        1.430         0.012       0.000     2.003   
   ===================  =====  ===========  ============  ==========  ========  ========

.. code-block:: text

   ================================================  =====  ==============================
   Unit                                              Cells  mW (without added macro power)
   ================================================  =====  ==============================
   token FIFO                                        79     6.303                         
   added by the layout (clock, hold, ports, repair)  9691   4.202                         
   output stage                                      997    1.793                         
   input buffers                                     4032   1.345                         
   spare cells                                       216    0.012                         
   selector                                          8      0.011                         
   ================================================  =====  ==============================

.. code-block:: text

   ===================================  =====  =====  ===========  ================  ===================  =====
   Register group                       Flops  Gated  Clock share  Mean bit toggles  Busiest bit toggles  mW   
   ===================================  =====  =====  ===========  ================  ===================  =====
   u_output.setup_data                  496    no     0.999        0.247             0.909                0.924
   u_output.so_data                     496    no     0.999        0.247             0.909                0.862
   g_input[3].u_input.g_entry[0].entry  501    yes    0.189        0.056             0.140                0.195
   g_input[3].u_input.g_entry[1].entry  501    yes    0.196        0.056             0.140                0.194
   g_input[2].u_input.g_entry[1].entry  501    yes    0.203        0.047             0.117                0.186
   g_input[2].u_input.g_entry[0].entry  501    yes    0.166        0.047             0.117                0.161
   g_input[0].u_input.g_entry[0].entry  501    yes    0.147        0.040             0.098                0.147
   g_input[0].u_input.g_entry[1].entry  501    yes    0.142        0.040             0.098                0.142
   g_input[1].u_input.g_entry[1].entry  501    yes    0.142        0.037             0.093                0.137
   g_input[1].u_input.g_entry[0].entry  501    yes    0.142        0.038             0.093                0.136
   u_tokens.arrival_token               16     no     0.999        0.444             0.454                0.039
   u_tokens.current_token               16     no     0.999        0.052             0.055                0.026
   u_tokens.next_token                  16     no     0.999        0.054             0.058                0.024
   u_tokens.stored                      8      no     0.999        0.011             0.033                0.010
   u_tokens.write_address               7      no     0.999        0.005             0.017                0.009
   u_tokens.read_address                7      no     0.999        0.005             0.017                0.009
   u_selector.so_enable_q               4      no     0.999        0.000             0.000                0.005
   ===================================  =====  =====  ===========  ================  ===================  =====


gsoa
~~~~

164.20 mW over 7904 ns

.. code-block:: text

   ===========================  =====  ===========  ============  ==========  ========  ========
   Group                        Cells  Internal mW  Switching mW  Leakage mW  Added mW  Total mW
   ===========================  =====  ===========  ============  ==========  ========  ========
   partitions (their own runs)  0      0.000        0.000         0.000       162.213   162.213 
   clock tree buffers           66     0.243        0.265         0.000       0.000     0.508   
   clock gates                  11     0.010        0.004         0.000       0.000     0.014   
   flops                        550    0.374        0.010         0.000       0.000     0.384   
   hold delay cells             1618   0.061        0.039         0.000       0.000     0.099   
   port buffers                 1874   0.176        0.384         0.001       0.000     0.561   
   combinational cells          4683   0.133        0.287         0.002       0.000     0.423   
   ===========================  =====  ===========  ============  ==========  ========  ========

.. code-block:: text

   ================================================  =====  ==============================
   Unit                                              Cells  mW (without added macro power)
   ================================================  =====  ==============================
   corridor and port buffers                         4690   0.960                         
   added by the layout (clock, hold, ports, repair)  1831   0.532                         
   registers and counters                            369    0.188                         
   AHB-Lite slave and bridge                         144    0.119                         
   hold delay cells (top)                            1618   0.099                         
   token intake                                      35     0.062                         
   reset and test control                            19     0.024                         
   spare cells                                       96     0.006                         
   ================================================  =====  ==============================

.. code-block:: text

   ========================================  =====  =====  ===========  ================  ===================  =====
   Register group                            Flops  Gated  Clock share  Mean bit toggles  Busiest bit toggles  mW   
   ========================================  =====  =====  ===========  ================  ===================  =====
   u_bridge_core.read_hold                   32     no     0.999        0.000             0.001                0.046
   u_registers.g_counter[5].u_counter.count  32     yes    0.911        0.057             0.909                0.043
   u_registers.g_counter[4].u_counter.count  32     yes    0.911        0.057             0.909                0.043
   u_token_intake.out_data                   16     no     0.999        0.444             0.454                0.036
   u_token_intake.tail_data                  16     no     0.999        0.008             0.011                0.022
   u_ahb_slave.ahb_hrdata                    32     yes    0.356        0.000             0.001                0.016
   u_registers.g_counter[3].u_counter.count  32     yes    0.296        0.018             0.295                0.014
   u_bridge_core.access_address              10     no     0.999        0.001             0.003                0.014
   u_bridge_core.access_data                 10     no     0.999        0.000             0.000                0.014
   u_registers.error_flags                   9      no     0.999        0.000             0.000                0.012
   u_registers.g_counter[2].u_counter.count  32     yes    0.248        0.015             0.246                0.012
   u_registers.g_counter[0].u_counter.count  32     yes    0.209        0.013             0.207                0.010
   u_core_reset.port_block                   7      no     0.999        0.000             0.000                0.010
   u_registers.g_counter[1].u_counter.count  32     yes    0.198        0.012             0.196                0.009
   u_core_reset.status_count                 5      no     0.999        0.001             0.002                0.007
   u_registers.stray_seen                    4      no     0.999        0.000             0.000                0.005
   u_registers.unclosed_seen                 4      no     0.999        0.000             0.000                0.005
   u_registers.drop_seen                     4      no     0.999        0.000             0.000                0.005
   u_registers.record_seen                   4      no     0.999        0.008             0.010                0.005
   ========================================  =====  =====  ===========  ================  ===================  =====

Register groups
---------------

"Clock share" is the share of the workload's cycles in which a register's clock pin has an edge, averaged over the group. A group with a share of 0.999 has no clock gate and loads through a hold multiplexer. "Mean bit toggles" and "Busiest bit toggles" are the output toggles for each cycle, averaged over the group's bits and for its busiest bit; the busiest bit bounds from below the share of cycles in which the group's content changes. The share of cycles in which a multiplexer-held group loads is not in the per-pin activity, so it is not given.

Largest consumers that the function does not need
-------------------------------------------------

1. The ring banks' clock pins: twelve macros, 72.5 mW of Liberty power. The ring's read and write enables are high in about 21% of the workload's cycles (the ``ren_in`` and ``wen_in`` pins' high share is 0.207), so about 57 mW is spent on edges in which the banks neither read nor write.
2. The tables' clock pins: four macros, 24.2 mW. A table is written once for each invocation and read once for each invocation not taken by its bypass, so nearly all of it is spent on idle edges.
3. The token FIFO's clock pins: one macro, 6.0 mW. Its read and write enables are high in about 2% of the cycles.

The next are far smaller. The intake's skid buffer (384 flops, no gate) draws 0.59 mW in each slice, and the merge's output registers (992 flops behind hold multiplexers, because their enables come from the readies) 1.79 mW. The top's 1,618 hold delay cells draw 0.10 mW.

What was not measured
---------------------

The macros' power rests on their typical-only Liberty and is an estimate. Glitch power is not counted by the sign-off power check.

