Power of release 1.2
====================

The workload power of release 1.2, broken down as that of release 1.1 (Power of release 1.1) for comparison. The figures come from the sign-off runs of run ``release-1.2-rc3`` (``make signoff`` on a clean checkout of the candidate commit ``53f056d``): 16.23 mW for the slice, 9.71 mW for the merge and 76.49 mW for the top, against 36.64, 15.67 and 164.20 mW in release 1.1. The tables are printed by ``scripts/power_breakdown.py --registers`` from each run's instance power and its workload activity (TT corner, ``func`` mode, the whole 7,904 ns workload run). Register groups under 5 uW are left out. The record of release 1.2 compares the two by level, group and unit.

The register files now draw 3.8 mW of Liberty power in each slice (24.2 mW before) and 0.1 mW in the merge (6.0 mW before), because their clock pins have edges only in the cycles in which a port is enabled. The configuration's 2 mW for each macro stays, 34 mW in all. Every other group is within about 0.1 mW of release 1.1, and the top's hold delay cells fell from 1,618 to 538. The clock gates group of the slice holds the eight register file gates, and the slice's unit "ring interface" holds the three banks with their gates.

Groups and units
----------------

The group "macros" holds the Liberty power of the macros, and the column "Added" the configuration's 2 mW for each. At the top, the partitions' power is taken from their own runs and shown as one row. The unit "added by the layout" holds the clock tree, hold, port and repair buffers, which the layout names apart from the RTL's hierarchy. The register groups' columns are those of Power of release 1.1.


gsoa_slice
~~~~~~~~~~

16.23 mW over 7904 ns

.. code-block:: text

   ===================  =====  ===========  ============  ==========  ========  ========
   Group                Cells  Internal mW  Switching mW  Leakage mW  Added mW  Total mW
   ===================  =====  ===========  ============  ==========  ========  ========
   macros               4      3.773        0.047         0.516       8.000     12.336
   clock tree buffers   208    0.647        0.595         0.000       0.000     1.243
   clock gates          153    0.159        0.170         0.006       0.000     0.335
   flops                2922   1.746        0.085         0.001       0.000     1.831
   hold delay cells     1266   0.032        0.063         0.000       0.000     0.095
   port buffers         715    0.028        0.062         0.000       0.000     0.090
   combinational cells  6582   0.109        0.191         0.001       0.000     0.301
   ===================  =====  ===========  ============  ==========  ========  ========

.. code-block:: text

   ================================================  =====  ==============================
   Unit                                              Cells  mW (without added macro power)
   ================================================  =====  ==============================
   ring interface                                    9      4.207
   added by the layout (clock, hold, ports, repair)  8565   1.730
   triangle queue                                    2152   1.128
   intake                                            451    0.677
   table                                             75     0.248
   converter                                         382    0.227
   spare cells                                       216    0.012
   ================================================  =====  ==============================

.. code-block:: text

   =========================  =====  =====  ===========  ================  ===================  =====
   Register group             Flops  Gated  Clock share  Mean bit toggles  Busiest bit toggles  mW
   =========================  =====  =====  ===========  ================  ===================  =====
   u_intake.buffer_head       192    no     0.999        0.136             0.267                0.295
   u_intake.buffer_tail       192    no     0.999        0.136             0.267                0.293
   u_queue.g_entry[0].stored  501    yes    0.200        0.054             0.198                0.239
   u_queue.g_entry[3].stored  501    yes    0.211        0.056             0.205                0.194
   u_queue.g_entry[2].stored  501    yes    0.207        0.056             0.205                0.192
   u_queue.g_entry[1].stored  501    yes    0.203        0.055             0.201                0.189
   u_converter.window_newer   160    yes    0.207        0.085             0.205                0.071
   u_converter.window_older   160    yes    0.207        0.085             0.204                0.071
   u_table.next_tag           14     no     0.999        0.058             0.062                0.020
   u_table.head_tag           14     no     0.999        0.046             0.051                0.020
   u_intake.open_tag          14     no     0.999        0.001             0.004                0.018
   u_converter.slot_tag       14     no     0.999        0.001             0.004                0.018
   u_converter.issued         11     no     0.999        0.037             0.205                0.016
   u_converter.issued_more    11     no     0.999        0.037             0.205                0.016
   u_intake.open_count        11     no     0.999        0.037             0.205                0.015
   u_table.next_count         11     no     0.999        0.005             0.019                0.014
   u_table.head_count         11     no     0.999        0.002             0.009                0.014
   u_intake.open_max          10     no     0.999        0.001             0.002                0.013
   u_intake.ring_free         8      no     0.999        0.008             0.036                0.011
   u_converter.read_pointer   7      no     0.999        0.059             0.207                0.010
   u_intake.write_pointer     7      no     0.999        0.059             0.207                0.010
   u_converter.held_address   7      no     0.999        0.058             0.206                0.009
   u_intake.open_base         7      no     0.999        0.002             0.003                0.009
   u_table.entries            6      no     0.999        0.001             0.007                0.008
   u_table.write_pointer      6      no     0.999        0.001             0.004                0.008
   u_table.fetch_pointer      6      no     0.999        0.001             0.004                0.008
   u_queue.valid              4      no     0.999        0.006             0.007                0.005
   =========================  =====  =====  ===========  ================  ===================  =====


gsoa_merge
~~~~~~~~~~

9.71 mW over 7904 ns

.. code-block:: text

   ===================  =====  ===========  ============  ==========  ========  ========
   Group                Cells  Internal mW  Switching mW  Leakage mW  Added mW  Total mW
   ===================  =====  ===========  ============  ==========  ========  ========
   macros               1      0.102        0.000         0.129       2.000     2.231
   clock tree buffers   193    0.386        0.811         0.001       0.000     1.198
   clock gates          10     0.012        0.003         0.000       0.000     0.015
   flops                5117   3.049        0.227         0.006       0.000     3.282
   hold delay cells     648    0.013        0.018         0.000       0.000     0.032
   port buffers         3056   0.206        0.759         0.017       0.000     0.981
   combinational cells  5999   0.527        1.434         0.012       0.000     1.973
   ===================  =====  ===========  ============  ==========  ========  ========

.. code-block:: text

   ================================================  =====  ==============================
   Unit                                              Cells  mW (without added macro power)
   ================================================  =====  ==============================
   added by the layout (clock, hold, ports, repair)  9690   4.185
   output stage                                      997    1.796
   input buffers                                     4032   1.343
   token FIFO                                        81     0.364
   spare cells                                       216    0.012
   selector                                          8      0.011
   ================================================  =====  ==============================

.. code-block:: text

   ===================================  =====  =====  ===========  ================  ===================  =====
   Register group                       Flops  Gated  Clock share  Mean bit toggles  Busiest bit toggles  mW
   ===================================  =====  =====  ===========  ================  ===================  =====
   u_output.setup_data                  496    no     0.999        0.247             0.909                0.926
   u_output.so_data                     496    no     0.999        0.247             0.909                0.862
   g_input[3].u_input.g_entry[0].entry  501    yes    0.189        0.056             0.140                0.199
   g_input[3].u_input.g_entry[1].entry  501    yes    0.196        0.056             0.140                0.193
   g_input[2].u_input.g_entry[1].entry  501    yes    0.203        0.047             0.117                0.184
   g_input[2].u_input.g_entry[0].entry  501    yes    0.166        0.047             0.117                0.163
   g_input[0].u_input.g_entry[0].entry  501    yes    0.147        0.040             0.098                0.144
   g_input[0].u_input.g_entry[1].entry  501    yes    0.142        0.040             0.098                0.141
   g_input[1].u_input.g_entry[1].entry  501    yes    0.142        0.037             0.093                0.137
   g_input[1].u_input.g_entry[0].entry  501    yes    0.142        0.038             0.093                0.135
   u_tokens.arrival_token               16     no     0.999        0.444             0.454                0.040
   u_tokens.current_token               16     no     0.999        0.052             0.055                0.027
   u_tokens.next_token                  16     no     0.999        0.054             0.058                0.026
   u_tokens.stored                      8      no     0.999        0.011             0.033                0.010
   u_tokens.write_address               7      no     0.999        0.005             0.017                0.009
   u_tokens.read_address                7      no     0.999        0.005             0.017                0.009
   u_selector.so_enable_q               4      no     0.999        0.000             0.000                0.005
   ===================================  =====  =====  ===========  ================  ===================  =====


gsoa
~~~~

76.49 mW over 7904 ns

.. code-block:: text

   ===========================  =====  ===========  ============  ==========  ========  ========
   Group                        Cells  Internal mW  Switching mW  Leakage mW  Added mW  Total mW
   ===========================  =====  ===========  ============  ==========  ========  ========
   partitions (their own runs)  0      0.000        0.000         0.000       74.633    74.633
   clock tree buffers           60     0.213        0.253         0.000       0.000     0.467
   clock gates                  11     0.011        0.004         0.000       0.000     0.015
   flops                        550    0.376        0.008         0.000       0.000     0.384
   hold delay cells             538    0.018        0.013         0.000       0.000     0.031
   port buffers                 1874   0.176        0.387         0.001       0.000     0.564
   combinational cells          4395   0.124        0.264         0.002       0.000     0.390
   ===========================  =====  ===========  ============  ==========  ========  ========

.. code-block:: text

   ================================================  =====  ==============================
   Unit                                              Cells  mW (without added macro power)
   ================================================  =====  ==============================
   corridor and port buffers                         4402   0.931
   added by the layout (clock, hold, ports, repair)  1825   0.490
   registers and counters                            369    0.189
   AHB-Lite slave and bridge                         144    0.117
   token intake                                      35     0.062
   hold delay cells (top)                            538    0.031
   reset and test control                            19     0.026
   spare cells                                       96     0.006
   ================================================  =====  ==============================

.. code-block:: text

   ========================================  =====  =====  ===========  ================  ===================  =====
   Register group                            Flops  Gated  Clock share  Mean bit toggles  Busiest bit toggles  mW
   ========================================  =====  =====  ===========  ================  ===================  =====
   u_bridge_core.read_hold                   32     no     0.999        0.000             0.001                0.044
   u_registers.g_counter[4].u_counter.count  32     yes    0.911        0.057             0.909                0.043
   u_registers.g_counter[5].u_counter.count  32     yes    0.911        0.057             0.909                0.043
   u_token_intake.out_data                   16     no     0.999        0.444             0.454                0.034
   u_token_intake.tail_data                  16     no     0.999        0.008             0.011                0.022
   u_ahb_slave.ahb_hrdata                    32     yes    0.356        0.000             0.001                0.016
   u_registers.g_counter[3].u_counter.count  32     yes    0.296        0.018             0.295                0.014
   u_bridge_core.access_address              10     no     0.999        0.001             0.003                0.014
   u_bridge_core.access_data                 10     no     0.999        0.000             0.000                0.014
   u_registers.error_flags                   9      no     0.999        0.000             0.000                0.012
   u_registers.g_counter[2].u_counter.count  32     yes    0.248        0.015             0.246                0.012
   u_core_reset.port_block                   7      no     0.999        0.000             0.000                0.011
   u_registers.g_counter[0].u_counter.count  32     yes    0.209        0.013             0.207                0.010
   u_registers.g_counter[1].u_counter.count  32     yes    0.198        0.012             0.196                0.009
   u_core_reset.status_count                 5      no     0.999        0.001             0.002                0.007
   u_registers.stray_seen                    4      no     0.999        0.000             0.000                0.005
   u_registers.drop_seen                     4      no     0.999        0.000             0.000                0.005
   u_registers.unclosed_seen                 4      no     0.999        0.000             0.000                0.005
   u_registers.record_seen                   4      no     0.999        0.008             0.010                0.005
   ========================================  =====  =====  ===========  ================  ===================  =====


What was not measured
---------------------

The macros' power rests on their typical-only Liberty and is an estimate. Glitch power is not counted by the sign-off power check. The revisions' power (``gsoa_eco_a`` and ``gsoa_eco_b``) is in the record of release 1.2 and was not broken down.
