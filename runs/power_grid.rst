==================
Power grid pitch
==================

Sign-off run signoff-1 measured a static drop of 3.62% on VDD and 3.31% on
VSS, against the specification's 2.5%. All of the worst points were on the
south macro row, the transmit FIFO macros first::

   3.62 u_link_interface/u_tx_fifo.g_macro[0].u_regfile/u_macro
   3.44 u_link_interface/u_tx_fifo.g_macro[1].u_regfile/u_macro
   3.30 u_link_interface/u_tx_fifo.g_macro[2].u_regfile/u_macro
   ...
   1.85 worst standard cell

The segment currents that sign-off writes (``ir/VDD.current.csv``) show the
path. Sign-off feeds the grid over the whole length of each M9 strap, so M9
adds almost nothing. M7, M8 and M9 straps stood 21.6 um apart, and the
tx_fifo ``g_macro[0]`` macro (x = 57.0 to 65.3 um) sat between the M7 straps
at x = 50.45 and 72.05 um. Its 2 mW came up through its M5 macro grid into
the M6 straps (1.3 ohm per um at 0.288 um width) and ran up to 10 um along
them to reach an M7 strap. The largest M6 and M7 via currents were 5.2 mA
next to that macro.

Run ir-exp rebuilt the grid on the final database of run final-1 with
``pdngen``, once for each variant, and ran the same static analysis as
sign-off (the tool's own script with the variant grid, VDD first):

=======  ==========================================  ===========  ===========
Variant  Upper straps                                VDD drop     VSS drop
=======  ==========================================  ===========  ===========
A        M7, M8 and M9 at 21.6 um (run final-1)       3.62%        --
B        M7 at 10.8 um, M8 and M9 at 21.6 um          2.28%        --
D        M7 at 21.6 um, M8 and M9 at 10.8 um          2.83%        --
C        M7, M8 and M9 at 10.8 um                     1.49%        1.37%
=======  ==========================================  ===========  ===========

Variant A repeats sign-off's figure, which shows that the harness matches.
Variant C was taken. It doubles the M7 supply tracks, and M7 carried only
8.6% of the global route demand in run grt-5, so the extra straps cost no
routing. M8 and M9 carry nothing else. The routed figure comes from the next
sign-off run.
