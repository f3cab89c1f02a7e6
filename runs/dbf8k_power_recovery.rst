8K120 power recovery
====================

At the sustained rate release 2.0 draws 151.3 mW at TT, of which the lane
copies take 45.3 mW, the memories 44.8 mW and the top's own cells 61.2 mW
(runs/dbf8k_sustained_power.rst). Most of the top's own power was spent on
clock pins and tree leaves that run in every beat while their registers load
far less often. The target was 10% less in the same window, at most 136.2 mW.
The change reached 135.3 mW, 10.6% less, on a layout rebuilt from
synthesis with the flow unchanged, and every target of release 2.0 still
passes (runs/release_2_1.rst). The lane block is unchanged.

Fixes and their expected savings
--------------------------------

Each saving was estimated from the sustained split before the change. A
register clocked in every beat costs 1.71 uW at TT for its clock pin and about
0.64 uW for its share of the tree below its gate (from the configuration
gate's 1,700 registers, whose data hardly moves), so 2.35 uW in all, and a
register that also takes new data in every beat about 0.2 uW more.

=================================  ===================================  ========  ===============
Fix                                Registers and their load rate        Expected  Measured, unit
=================================  ===================================  ========  ===============
configuration gate behind          1,700, in blanking only              4.0       2.9, input and
configuration and start-of-frame                                                  configuration
beats
stream words held, one gate a      3,360, once in 6 (luma) or 12        6.9       7.6, line
row, position select               (chroma) beats                                 buffer, with
chroma write, spare and early      961, once in 12 beats or rarer       2.1       the next row
words and the early collect
window rings, one gate a slot      2,880 of 6,552 window registers      6.0       2.3, window
                                   clocked once in 3 to 7 beats
the clock tree below all of them                                        (above)   3.4, clock tree
total                                                                   19.0      16.0
=================================  ===================================  ========  ===============

Each fix's own registers sit in one unit, and the tree below the gates is
shared, so the measured column gives each touched unit's change in the
sign-off's split and the tree's change on a row of its own. The expected
savings count neither the selection terms that the held words and the rings
need nor the hold buffers that the new gated branches bring. The rings fell
furthest short: the window unit grew from 10,723 to 19,727 cells, mostly hold
buffers on the direct paths between taps and slots (see below). RTL changes
are in runs/dbf8k_rtl_freeze.rst.

Not kept or not tried:

* The channel registers (2,424, gate open in 64% of the window's cycles)
  could be gated per channel and port. Each group must still load zero after
  its macro was selected, because the second crossbar level ORs the channels,
  so about a third of their clock would be saved, about 1.5 mW, and it was
  not tried.
* The spare pool's 228 flops stay on the free-running clock (0.4 mW), so
  that a change can take them as they are.
* The threshold-voltage and drive mix off the critical paths was left to the
  flow. Leakage is 1.8 mW of the top at TT, and the logic 12.7 mW.
* The lane block was not changed. Its copies take 45.3 mW, 30% of the part,
  and every lane register loads in every beat of a line.

Results
-------

Layouts: release 2.0 (commit 33153e1, RTL 57ac481) and the rebuilt top of
commit b35793d, from synthesis with the same flow and outline. Power is at TT
in the sustained window with the lane copies at 7.556 mW each. The placed and
tree figures come from ``make dbf8k-workload-power`` (runs/dbf8k_workload_power.rst),
which reads about 9% low at placement, where the tree is ideal, and 1% low on
the tree; the final figures are the sign-off's.

=======================================  ====================  ====================
Figure                                   Release 2.0           Rebuilt, b35793d
=======================================  ====================  ====================
power, placed, estimate                  144.9 mW              127.7 mW
power, tree, estimate                    150.7 mW              134.0 mW
power, final, sign-off                   151.3 mW              135.3 mW (-10.6%)
clock network                            13.3 mW               9.9 mW
registers                                36.8 mW               22.0 mW
logic                                    11.0 mW               13.1 mW
macros (lanes 45.3 mW, memories)         90.2 mW               90.2 mW
leakage, included above                  1.75 mW               1.78 mW
synthesized cells (sign-off count)       42,242                40,925
registers, final                         18,623                18,860
clock gates                              24                    74
clock tree buffers                       620                   1,258
hold buffers                             7,935                 14,982
placed cells, without fill               59,399                66,321
placement utilization                    67.7%                 67.8%
tree at SS, insertion and skew           325.4-348.7, 23.3 ps  325.7-349.4, 23.7 ps
setup SS / hold FF, sign-off             +26.5 / +14.6 ps      +29.1 / +14.2 ps
IR drop at TT, VDD / VSS                 1.61% / 1.89%         1.35% / 1.83%
mean with 78% video beats, derived       126.8 mW              114.4 mW
=======================================  ====================  ====================

Both layouts count the lane copies at 7.556 mW each in every row. The rebuilt
top's whole sign-off passes (29 checks, build/signoff/rec2_full); its flat and
cross-level figures are in runs/release_2_1.rst.

Before and after by unit, from ``make dbf8k-power-units`` on the sign-off
runs:

===========================  ===========  ===========  ========
Unit                         Release 2.0  b35793d      Change
===========================  ===========  ===========  ========
input and configuration      4.80         1.93         -2.87
classifier                   1.51         1.55         +0.04
line buffer                  24.57        17.01        -7.56
window and class select      15.05        12.78        -2.28
lane copies (6)              45.34        45.34        0
dither                       0.85         0.85         0
output                       0.65         0.64         -0.01
clock tree                   13.32        9.94         -3.38
spare pool                   0.39         0.40         +0.01
memories                     44.85        44.88        +0.03
total                        151.31       135.29       -16.02
===========================  ===========  ===========  ========

In the rebuilt top the buffer, classifier and advance gates still run in
every cycle, while the configuration gate is open only for its loads, each
stream word gate in one beat of six or twelve and each ring slot gate in one
beat of three to seven.

The rebuilt top has 7,000 more hold buffers than release 2.0 (14,982
against 7,935). Taps and ring slots, and the channel registers and the held
words, now sit on different gated branches and exchange data directly, and
the scan links between them cross branches too; each such path got a buffer
at FF. The buffers are included in the measured power. Balancing the slot and
word gates' branches early against the taps' would remove most of them and is
the next step if more power is needed.

Not run
-------

* The first build of the change (before K1 of doc/design_review.rst, with the
  same logic written as multiply-driven arrays) was signed off for power,
  slack, clocks and electrical only: 88.85 mW for the top's own cells and
  memories, +37.8 ps setup and +13.5 ps hold. It was rebuilt with the
  restructured RTL, whose figures are those above.
* The placed and tree estimates of release 2.0 come from the same script on
  its databases; no layout was judged at placement before the change was
  routed for the first time, because the whole top took about ten minutes to
  route.
