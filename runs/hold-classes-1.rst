Hold buffers of final-1 by path
===============================

The routed layout of final-1 (RTL 66b6a46) contains 13,697 hold buffers, 15.7% of its 87,040
cells. A hold buffer is a cell that ``repair_timing`` named ``hold<N>``. Every one of them is a
BUFx2_ASAP7_75t_R, and no other cell carries that name. The 11,415 that are already in 4_cts.odb
come from the repair after the clock tree, the other 2,282 from the repair after global routing.
Both repairs ran with the flow's constraints (scan_en free) and a hold margin of 20 ps.

``scripts/hold_classes.tcl`` loads 6_final.odb with the func constraints, which give every
register its functional clock, and takes the startpoints in the fan-in of each buffer's input and
the endpoints in the fan-out of its output. A buffer is then put in the first class that fits:

- scan port: a startpoint or endpoint is a scan port;
- functional port: a startpoint or endpoint is any other port;
- scan-in hop: every endpoint is an SI pin and every register on the path is in one domain;
- scan-in hop and functional: the endpoints are SI pins and functional pins (D or SRAM inputs),
  because the buffer sits on a register output before the net splits towards both;
- shift between domains: the path joins registers of two functional domains, which is timed only
  in shift mode, where scan_clk clocks them all;
- register to register, register to SRAM: functional endpoints of one domain;
- other: anything else.

Run with ``openroad -threads 2 -no_init -exit scripts/hold_classes.tcl`` (1 minute 14 seconds).

Counts
------

=========================== ======= ============= ==================
class                       buffers after the tree after global route
=========================== ======= ============= ==================
scan-in hop                   9,594         8,365              1,229
scan-in hop and functional      540           507                 33
shift between domains             0             0                  0
scan port                        11             5                  6
functional port               2,717         1,729                988
register to register             17            11                  6
register to SRAM                818           798                 20
other                             0             0                  0
total                        13,697        11,415              2,282
=========================== ======= ============= ==================

By domain pair (launch to capture, functional clocks):

=========================== ================================ =======
class                       path                             buffers
=========================== ================================ =======
scan-in hop                 core_clk to core_clk               9,244
scan-in hop                 line_clk to line_clk                 304
scan-in hop                 reg_clk to reg_clk                    46
scan-in hop and functional  core_clk to core_clk                 539
scan-in hop and functional  line_clk to line_clk                   1
scan port                   scan_in to core_clk                    7
scan port                   scan_in to reg_clk                     4
functional port             ingress inputs to core_clk         1,355
functional port             ingress inputs and core_clk          401
                            registers to core_clk
functional port             pass-through inputs to core_clk      948
functional port             cfg_wdata, cfg_addr to reg_clk        11
functional port             encoder inputs to line_clk             2
register to register        core_clk to core_clk                  15
register to register        line_clk to line_clk                   1
register to register        reg_clk to reg_clk                     1
register to SRAM            core_clk to core_clk                 818
=========================== ================================ =======

.. code-block:: text

   functional port              hold12174: ing3_data[0] -> u_port3.u_ingress_input.word_data[0]$_DFFE_PP_/D
   scan-in hop                  hold12182: u_port2.u_ingress.skid_data[1][57]$_DFFE_PP_/CLK -> u_port2.u_ingress_input.word_data[54]$_DFFE_PP_/SI
   register to SRAM             hold12761: u_port1.u_ingress.queue_data[26]$_DFF_P_/CLK -> u_port1.g_profile[0].u_queue.u_sram.u_macro/wdata_in[26]

Reading the counts
------------------

Scan-in hops take 74% of the hold buffers (10,134 with the shared ones). A hop from one flop's
output to the next flop's SI pin has no logic, so wherever the chain joins two flops on different
leaves of the tree, the capture clock's lateness, the 8 ps uncertainty and the 20 ps margin must
all be made up with buffers. The functional ports follow with 2,717, because the ingress and
pass-through inputs have a minimum input delay of 0 ps from the mean clock arrival, so their
first registers need three to five buffers an input (1,756 buffers on 380 ingress inputs, 948
on 272 pass-through inputs). The 818 SRAM buffers serve the queue and map
inputs, whose hold time is about 55 ps. Functional register-to-register paths needed only 17.

No hold buffer lies on a path between two functional domains. The chains do not cross domains,
and no functional crossing received a buffer.

Not checked
-----------

The classes come from the netlist's structure. Which endpoint made the repair insert a buffer
shared by several endpoints was not traced, and the shift-mode timing of each path was not run.
