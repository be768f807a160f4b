Sequence-wrap run outside the sign-off list
===========================================

The bench's ``+test=wrap`` run crosses sequence number 65,535 to 0 (finding R6).
It needs 65,936 chunks because the first chunk after ``rst_n`` is number 0, and
alone it takes 17 to 27 s of simulation, which with the other ten runs would
pass the 40 s that the sign-off bench allows. It therefore runs as
``make bench-wrap`` (``scripts/bench_run.sh``), which builds the bench of
``design.json`` with Verilator, runs it once and fails unless the last line is
``BENCH PASS``. CI runs it beside the flow.

::

   final memory check: 1054976 bytes compared
   [250931] 65936 chunks retired, 65936 data beats, 20 refills, 1057024 bytes checked at completion
   FIGURE cycles 250931
   BENCH PASS
   bench_run: PASS

The script was seen to fail once, on a run that cannot pass (``+test=nosuch``,
which ends without ``BENCH PASS``)::

   bench_run: FAIL
