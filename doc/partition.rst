Partition interface
===================

Each ``zrb_slice`` copy connects to the top through the ports below.
The slice's clock pin ``clk_rb`` is driven by the slice's root clock gate in the top, and ``rst_rb_n`` by a registered, synchronized reset that is synchronous at the slice.
Every slice output is driven by a flop.
Credit pulses are one cycle wide, and the receiver of a stream never refuses a beat for which it has returned a credit.
``slice_id`` is tied in the top.

Rasterizer ports
----------------

``rz_quad_valid``, ``rz_quad_ready``, ``rz_quad_data`` and ``rz_pass_*`` are the top's ``rzJ_*`` ports of the slice's own rasterizer port.
The top ANDs ``rz_quad_valid``, ``rz_quad_ready``, ``rz_pass_valid`` and ``rz_pass_ready`` with one mask on both sides of the boundary, so that the slice and the port see the same transfers.
The mask is low while the slice's root gate is closed, during reset, while ``CONTROL.ENABLE`` is 0 (quad side only) and, after ``rst_rb_n``, until the register refresh has taken effect.
The slice's own ``rz_quad_ready`` falls when no pass mask FIFO entry is free, when a fill write or queued readback has waited 16 cycles for a bank, and during its reset.

Readback lanes
--------------

Lane p (``rbp_*``) serves shader port p.

* Requests: the top sends ``rbp_req_valid`` with the 64-bit request only while it holds a credit for that slice and lane.
  It starts with ``REQ_CREDITS`` credits after reset, spends one a request and gets one back on each ``rbp_req_credit`` pulse, which the slice gives when the request leaves its lane input FIFO.
* Responses: ``rbp_rsp_valid`` and ``rbp_rsp_data`` show the head of the lane's response buffer, and ``rbp_rsp_more`` that a second entry stands behind it.
  The top's merge registers ``rbp_rsp_grant``; in a cycle with the grant high the top takes ``rbp_rsp_data`` and the slice advances its head.
  The merge grants a slice again in the next cycle only if ``rbp_rsp_more`` was high.

Fill requests and beats
-----------------------

* ``fill_req_valid``, ``fill_req_line`` and ``fill_req_id`` are held until a cycle with ``fill_req_grant`` high.
  The top copies them into its output register earlier and raises ``fill_req_grant`` in the cycle after the request has transferred at ``mem_fill_req``, so that the slot takes beats of its id only once the memory side has its request.
  The slice does not raise a new request in the cycle after a grant.
* Fill beats arrive on ``fill_valid``, ``fill_data``, ``fill_id`` and ``fill_last``, routed by ``fill_id[4:2]``.
  The top holds ``FILL_CREDITS`` credits per slice and gets one back on each ``fill_credit`` pulse.
  A buffered beat for a slice opens its root gate.

Evicts
------

* ``evict_req`` asks for the shared evict port.
  The top gives it to one slice at a time with the level ``evict_own`` and keeps it there for one whole line.
* The owner sends beats on ``evict_valid`` with ``evict_line``, ``evict_data`` and ``evict_last``, one beat for each credit.
  It starts each line with ``EVICT_CREDITS`` credits and gets one back on each ``evict_credit`` pulse, as the top's output stage frees an entry.
* ``evict_done`` pulses when ``mem_evict`` has accepted the last beat of the line.
  After the last beat of a line the slice sends nothing until ``evict_done``, and ``evict_done`` sets its credits back to ``EVICT_CREDITS``.
  Only then may the slice request a fill into that victim's slot, or a fill of that victim's line from any slot.

Configuration and status
------------------------

``cfg_surface_base`` and ``cfg_surface_pitch`` are the values in effect in ``clk_rb``.
The top changes them only while ``cfg_alloc_hold`` has been high for at least four cycles and every slice shows ``stat_lines_valid`` low; a slice allocates no line while ``cfg_alloc_hold`` is high, so misses wait at T1.
``cmd_flush`` and ``cmd_invalidate`` are one-cycle pulses; ``stat_cmd_busy`` is high from the cycle after the pulse until the command has finished in the slice.
``stat_busy`` is high while the slice holds any quad, readback, response, fill, evict, pending credit or command, and keeps the root gate open.
``err_misroute`` pulses for each misrouted quad.
``event_count`` shows the counter that ``cfg_event_sel`` selects.

Scan
----

``scan_in`` and ``scan_out`` are the slice's ``SLICE_CHAINS`` chains, stitched after placement, with ``scan_en`` and ``test_mode`` from the top's ports.
In the RTL ``scan_out`` is tied low.

Timing budgets
--------------

Each port of the slice has a budget outside it in functional mode, counted from the mean clock arrival at the slice's registers, and the slice keeps the rest of the cycle less the 35 ps setup uncertainty.
The top is timed against the slice's Liberty views, so it sees the slice's real share, and the flat timing checks the sum.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the slice
     - reason
   * - ``rz_*``, ``scan_in``, ``scan_out``
     - 460 ps
     - the rasterizer budget of the block's ports, which lie beside the slice's rasterizer edge
   * - ``rst_rb_n``
     - 228.5 ps
     - driven by the top's reset register for this slice, which drives this pin only
   * - every other port
     - 571.4 ps
     - the spine crossings, half the cycle in each level
