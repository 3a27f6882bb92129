====================================
C3: flat timing in shift and func
====================================

The project's flat timing (make flat-timing) reads the netlists and
parasitics of all levels, the top's constraints and each partition's
exceptions under its instance, and times both modes at the slow and fast
corners. On the S4 to S6 databases it failed in both modes.

What the tool showed
====================

.. code-block:: text

   FLAT FAIL shift slow setup 0.074 hold -0.436
   PATH shift slow hold -0.436 u_quad0/g_lane[1].u_rx/u_write/wcount_gray[1]$_SDFF_PN0_/QN
                               -> u_quad0/u_status/u_wcount_sync/stage1[9]$_DFF_P_/D
   FLAT FAIL func slow setup -0.004 hold -0.020
   PATH func slow hold -0.020 mgmt_in_tdata[0] -> u_mgmt_decoder/skid_field[0]$_DFFE_PP_/D
   PATH func slow setup -0.004 host_col_ready -> u_engine/u_output/host_col_data[1038]$_DFFE_PP_/D

Diagnosis
=========

* Shift: 301 endpoints at slow, every one on a path from an rx_clk register
  of a quad to the functional D input of a core_clk register of the same quad
  (synchronizer first stages and registers behind a synchronized flag). The
  quad's functional constraints bound these crossings by clock pair and make
  their hold checks false. Its shift constraints did not, and in the quad's
  own run the two clocks reached its registers at about the same time, so the
  paths passed. Read flat, the rx clocks reach the quads some 400 ps before
  core_clk, and the hold checks failed by up to 436 ps. Every chain holds one
  domain, so no shift path crosses clocks, and scan_en deselects these D
  inputs in the mode.
* Func: the management inputs and host_col_ready count from the mean
  arrival of the registers. Read flat, the mean takes in every partition
  register, and with the taps balanced on mean register arrivals (run S6) it
  lay tens of picoseconds away from the top's own registers, and from the
  engine's registers behind host_col_ready.

Fix
===

* The quad's shift constraints bound the rx_clk and core_clk crossings by
  clock pair with the functional mode's 1,000 ps and make their hold checks
  false, with the reason written above them. The flat reading applies a
  partition's exceptions by clock pair between the top clocks that reach the
  partition's clock pins, so the same bounds hold flat. No blanket false
  path was added. The quad's own run (S7) passes with them.
* The management and host misses were left to the new clock distribution
  (record C1), which puts the partitions' boundary registers and the top's
  registers at one mean arrival.

Figures
=======

.. table:: Flat timing before and after (runs F1 on S4 to S6, F2 on S4, S5, T3)

   ==============  =======================  =========================
   Mode, corner    F1 setup / hold (ps)     F2 setup / hold (ps)
   ==============  =======================  =========================
   func, slow      -4 / -20                 +5 / +17
   func, fast      +141 / -18               +138 / -6
   shift, slow     +74 / -436               +92 / +21
   shift, fast     +226 / -252              +232 / -3
   ==============  =======================  =========================

What stays open
===============

At the fast corner, hold misses by 6 ps in func on mgmt_in_tdata[1] into
the decoder's skid register, and by 3 ps in shift. The top's own sign-off
run, whose mean arrival counts only the top's registers, passes hold on the
same layout. Read flat, the mean moves by the partitions' registers and the
port paths keep only the top flow's hold margin less its routing loss (the
top's final hold read +4.1 ps at FF against a repair margin of 10 ps). The
fix is a larger hold margin on the top's ports, built with the next top
run. The skew between levels stays open as record C1 gives it.
