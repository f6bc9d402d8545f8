ECO stage on final-2
====================

``make eco`` ran ``flow/eco.tcl`` on the routed layout of final-2 as part of the release run. The
layout it read met setup by 40.2 ps and missed hold by 7.2 ps at one scan input, with one slew
violation. It took nine starts, each stopped by a fault of the script that the one before had not
reached. Each fix was committed and the stage started again on the same routed database.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Start
     - What stopped it
     - Fix
   * - eco-3
     - ``invalid command name "sta::db_inst_to_sta"`` in the shift-mode trim
     - Resize by instance name
   * - eco-4
     - Segmentation fault in ``GlobalRouter::getPinGridPositions`` under ``repair_design``,
       with the routed layout as the parasitics source and no global route loaded
     - Global route the layout before the repair
   * - eco-5
     - ``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout16999/Y'``:
       found route to 1 pins, expected 24
     - ``repair_design`` runs on the extracted values alone, before the global route
   * - eco-6
     - ``[ERROR STA-0126] -instances type 'odb__dbInst' is not an instance`` in
       ``set_placement_padding``
     - Pad by timer instances
   * - eco-7
     - ``[ERROR DPL-0036] Detailed placement failed`` on five of the seven changed cells. The
       unchanged cells, fill among them, were locked before ``remove_fillers``, which leaves a
       locked filler in place, so no site was free
     - Padding dropped, and every cell free where the legaliser still fails
   * - eco-8
     - The same fault, then a legalisation with every cell and the fill free. Stopped by hand
     - Fill removed before the cells are locked
   * - eco-9
     - Completed
     -

The last start:

.. code-block:: text

   eco: routed database as read
   worst slack max 40.2
   worst slack min -7.2
   eco: shift mode line_clk mean insertion 330.0 ps, 342.2 ps after 2 resized delay buffers, core_clk 344.8 ps
   eco: shift mode reg_clk mean insertion 361.2 ps, 346.3 ps after 2 resized delay buffers, core_clk 344.8 ps
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 3 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 3 endpoints with hold violations.
       final | 0 | 0 | 0 | +0.0% | 5.003 | 0.000 | u_port3.g_profile[1].u_header_fifo.entries[1][16]$_DFFE_PP_/SI
   eco: 7 new or resized cells
   Total Placement Failures:          0
   eco: 12 nets routed again
   [INFO DRT-0199]   Number of violations = 41.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 16:02.88[h:]min:sec.

The stage's final report on its own extraction (SS and FF loaded together, flow's constraints):

.. code-block:: text

   worst slack max 40.22
   max slew violation count 0
   max cap violation count 0
   setup violation count 0
   hold violation count 0

The fanout count of 2 in that report is against the flow's own limit of 24, which sign-off does
not set.

Net names
---------

Sign-off's netlist checks then stopped on the written netlist:

.. code-block:: text

   ERROR: Cannot add cell `\line_clk_scan_delay13176' because a signal with the same name was already created

The post-CTS hook gives ``insert_buffer`` the same name for the delay buffer and for its output
net, and the flow's own timing already warned on it when reading the parasitics (STA-1652 on the
coupling of those nets). ``flow/eco_names.tcl``, now the last step of ``make eco``, renames each
net that shares a name with an instance (14 in final-2) and writes the netlist, DEF and
parasitics again. The hook itself still gives both the same name, because changing it would
rebuild the tree and every stage after it. The next full run should give the nets names of their
own in ``flow/post_cts.tcl``.

The first sign-off run on the renamed layout then failed its structure check on the scan ports:

.. code-block:: text

   fail undriven: 16 undriven nets and pins not listed under [[allow]] what = "undriven": hold16179.A, hold17439.A, hold17564.A, hold17565.A, scan_in_0_port_buffer.A and 11 more
   fail drivers: 16 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_in[0], scan_in[10], scan_in[11], scan_in[12], scan_in[13] and 11 more

The stitching's port buffers had left each scan_in port on a net of the buffer's name, and the
name ``scan_in[N]`` on the buffer's output net. A netlist joins a port to the net of its name, so
the written netlist drove that net from both the port and the buffer, and left the buffer's input
undriven. The layout itself was connected as intended: LVS, which traces the GDS, passed. The
views' load check saw the same fault as 16 scan_in nets with part of their parasitics.
``flow/eco_names.tcl`` now also gives every port's net the port's name, moving the name of any
other net that holds it to ``<name>_internal`` (32 nets renamed in final-2, 46 with the first
step). The scan shift simulation had passed on the netlist before this renaming, because both
drivers of each such net carried the same value.
