Read-path stage at the quarter points, trial
============================================

After the top's clock tree, core_clk missed by 2.265 ns on flag bit 35 of
the read path's or-chain (``g_track[0].u_capture`` to
``u_aligner/returned[35]``). Each half of the chain spans eight bank rows,
about 4.3 mm of the derived slot, in one core cycle.

The trial split the chain into four chains of four tracks, each registered
where it ends, and delayed the aligner's tag pipeline and event word by one
cycle to match. The read loop then takes 7 cycles against 8 credits. It was
run only through the bench, on the committed bench::

  FAIL  bench        16 of 18 items passed, 55 s
    fail run/test=workload: ERROR RESTART_LATENCY of group 0 reads 1313 core cycles, the stream gives 499
    fail run/test=skew: ERROR register 12 read 00000001, expected 00000000 under mask 0000ffff

The skew run counted an output overflow that the committed RTL does not.
The discard rule fires when a far track meets a ready cursor with no free
credit, and with the longer loop all eight credits are out more often, so
a momentary shortage is taken for backpressure. The workload's restart
register mismatch was not diagnosed. The trial was not landed.

A correct fix needs the discard to wait for a lasting credit shortage, or
more buffer entries than the new loop, and the restart mismatch explained.
The top's setup miss stays open with this diagnosis.
