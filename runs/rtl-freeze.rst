RTL freeze
==========

The RTL is frozen at commit a555cec. Later RTL changes need a reason from a
report, a review or a failing test, and the late change to the slice's bank
arbiter is made as an ECO on the routed slice, with its RTL as a patch in
``eco/``.

Changes called for by runs
--------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Report line that called for it
   * - 46e17ef
     - L2 registers the slice select of each beat.
     - place-4 of ``osmanthus_dts``: worst path -12.6 ps through the slice hash
       and the L3 credit check (``runs/placement-top-4.rst``).
   * - a555cec
     - A one-beat skid entry ahead of L2 makes ``va_ready`` a flop, and the
       front-end hands over the next page number for the lookup.
     - place-5 of ``osmanthus_dts``: ``g_lane[1].u_xlate/stage_valid`` through
       L3's credit check and L2's stall into the lane FIFO, -21.9 ps
       (``runs/placement-top-4.rst``). A trial placement of the new RTL gave
       WNS 0.0 ps, the worst path +14.9 ps in the divider.

Changes after freeze
--------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Failing test that called for it
   * - f169177
     - ``dts_apb_bridge`` takes CORE_READY as low while ``apb_rst_n`` is low,
       in STATUS and in the setup-phase sample that a COMMAND write is judged
       on. The synchronizer from the core has no reset and carried the
       core's ready flag through a short ``presetn``, so a COMMAND written in
       the first ``pclk`` cycle after release completed without
       ``apb_pslverr`` and was dropped by the request side's reset.
     - ``+test=short_presetn`` (commit 8e42410): 40 of 180 sweep points failed
       on the bridge of e60c589 (presetn falling 0.25 to 2.25 ns before a
       ``pclk`` edge), 0 after the change, on both revisions.

The change is in the top's own logic, so the partitions are unchanged and
the top is built again from synthesis (fourteenth build,
``runs/route-osmanthus_dts.rst``). Revision B's top carries it, because it is
revision A's top.

Checks on the frozen RTL
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run --only lock,design,bench`` (top)
     - PASS, ten runs; ``beats_per_kcycle`` 3264, ``line_to_aw_cycles`` 8
   * - ``make bench-wrap``
     - PASS, 65,936 chunks
   * - ``make fourstate``
     - PASS
   * - ``signoff run --only coverage`` (top)
     - PASS, 99.83% of lines and 99.59% of branches
   * - ``signoff run --only mutants`` (top)
     - PASS, 27 of 30 and 19 of 20

From this commit on, CI runs the coverage check at every level.

Outline
-------

The top is 480.384 x 300.240 um (144,230 um2, 1.60:1), from a slice of
84.941 x 209.113 um and a scoreboard of 131.704 x 66.932 um, as derived in
the plan's floorplan section.
