Global route with channel A kept free of placement
==================================================

The first global route left 1,283 overflowing edges in channel A. Counting the nets that
cross the middle of channel A at x = 1840 um in the placed database (run *Placement with
scan*) showed why: of about 680 nets crossing there, 385 served only the bank ports (write
bus, read data, read requests, buffer flags and repair buffers on them), 60 were tie nets
whose eight loads, taken in name order, spread over several hundred micrometres of SRAM pin
edge, and most of the rest served the release controller. The placer had spread the
controller's 1,024 bitmap flops, their write decoder and the three 1024:1 read multiplexers
over channel A and the egress strip, since no other free area near the lanes and the egress
was large enough, and their wires filled the channel's horizontal tracks.

Three changes went into trials from the same synthesized netlist, each in a work folder of
its own, through the clock tree to global route on 5 threads:

- a soft placement blockage over the middle of channel A, 50 um high over the full length of
  rows 1 and 2, leaving 30 um along each pin edge for the bank ports (trial A);
- signal routing up to TopMetal2, the specification's top layer, instead of TopMetal1;
- ties split along each SRAM's pin edge rather than in name order.

A fence region for the release controller was tried first (odb regions in channel B and in
the north strip). Global placement stopped in both: it computed a negative free area for the
region (GPL-0302, target density adjusted to -0.02) and diverged (GPL-0305), or timing-driven
buffering crashed (RSZ-2008). Regions are not used since.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first route (110 / 110 um, TopMetal1)
     - trial C (no keep-out)
     - trial A (keep-out)
   * - overflow after 12 extra iterations (edges)
     - 1,283
     - 520
     - 74
   * - Metal3 / Metal4 / Metal5 / TopMetal1 / TopMetal2
     - 177 / 319 / 541 / 243 / \-
     - 29 / 242 / 69 / 172 / 7
     - 9 / 17 / 27 / 21 / 0
   * - wire length (m)
     - 6.29
     - 6.76
     - 6.45
   * - setup after the tree, flow's report (ns)
     - \-0.24 (no scan)
     - \-0.80 (repair still running when read)
     - \-0.30
   * - hold buffers
     - 2,147
     - \-
     - 1,922

Report lines of trial A::

    Metal3          923548        274153           29.68%             1 /  0 /  9
    Metal5         1359169        222137           16.34%             1 /  1 / 27
    TopMetal1         227624         31847           13.99%             0 /  1 / 21
    Total          4232896        740761           17.50%             2 /  3 / 74
    [INFO GRT-0018] Total wirelength: 6445612 um

The 74 edges left in trial A overflow by one track each, in channel B, where the release
controller now lies, and at channel B's two ends. The keep-out, TopMetal2 and the tie order
are adopted, and the global route gets 30 extra iterations instead of 12.

With one corner loaded (slow), trial A's tree gives the egress outputs +0.98 ns of setup
slack against ``eg_clk``: the tree builder had already put the delay line's inverter on a
leaf of the core clock, so the forwarded clock follows the output flops' latency. The worst
setup path after the tree runs from ``stage_seq`` through the 1024:1 presence read at the
staged slot to ``highest`` (-0.33 ns), with 0.47 ns of clock skew against it.

.. figure:: grt_keepout.png

   Overflowing global routing cells of trial A (blue, one track) over the SRAMs (red) and the
   kept corner (green). Drawn by ``flow/scripts/layout_image.py`` from the route's congestion
   report.
