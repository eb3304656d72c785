=================================
Run record: window depth
=================================

The requirements set the track window depth from the first synthesis of the
whole design, within 16 to 32, to come nearest 34,000 cells. The design was
synthesized at five depths on the approved cells at the slow corner (ss,
1.60 V, 100 C), with registers kept and before scan and layout buffering
(``make synth WINDOW_DEPTH=N``, commit cecc0d5). The counts are listed below.

=====  ======  =====================  ======  ================
Depth  Cells   Cells without buffers  Flops   Cell area, um2
=====  ======  =====================  ======  ================
16     22,581  22,571                 8,981   293,643
20     24,401  24,391                 9,521   313,334
24     25,929  25,919                 10,061  332,838
28     27,591  27,581                 10,601  352,870
32     29,148  29,138                 11,142  372,783
=====  ======  =====================  ======  ================

Each step of four slots adds about 1,600 cells and 540 flops. The count stays
below 34,000 over the whole accepted range, so depth 32 comes nearest, 4,852
cells short. The estimate of the plan (29,500 cells at depth 24) was about
3,600 cells high, mostly in the lanes (11,500 cells measured against 16,000
planned).

Depth 32 was chosen. The candidate latency becomes 37 cycles, one under the
limit of the depth plus 6, and the tower rate 2.34 MHz. The SRAMs (2.276 mm2)
are unchanged, so the core area moves by about 0.09 mm2 from depth 24.
