===========================================================
Run 24: Release 1.5 Sign-off with the Long-Dwell Eye Test
===========================================================

1 Change
========

The eye monitor counts the disagreements of a bin in a 20-bit register
that saturates at 2^20 - 1 (Chaffinch-RXDSP Specification, section 4.8).
The eye run of the bench swept at dwells of 1 to 24 words, so no count
went past 480. An accumulator that drops bit 19 at each add
(``upper_sum[18:0]`` in place of ``upper_sum[19:0]`` in rtl/eyemon.sv)
passed every run, since the mutant draw of the sign-off command did not
place a mutant there.

The eye run now ends with one more sweep at EYE_DWELL 65535 (commit
aaea02b). It runs on ONU 78, whose first tap is 255 and whose other taps
are 0, so that each lane's output follows its own sample. The constant
input puts two lanes at -127, fifteen below the lower threshold of -20,
one between the thresholds and two above the upper threshold of 20. The
test checks the following words and that bin 0 is still unwritten halfway
through its dwell. The rtl/ tree is unchanged.

=====  =====================  =====================
Bin    Upper count            Lower count
=====  =====================  =====================
0      1,048,575 (18 lanes)   1,048,575 (17 lanes)
1      1,048,560 (16 lanes)   983,025 (15 lanes)
=====  =====================  =====================

Bin 0 saturates in both memories. In bin 1 the two lanes at -127 lie
below the offset of -126, so both counts stay below saturation with bit
19 set. The bench's expected word now saturates at 2^20 - 1 and takes the
thresholds of the ONU under test. The eye run simulates 221 us instead of
114 us, and its watchdog is 400 us.

2 Faults
========

The fault of the upper count and the same fault of the lower count were
run on copies of the project before the test went in and after.

=====================  ======================  ============================================
Fault                  Bench before the test   Bench with the test (run eye)
=====================  ======================  ============================================
upper count, bit 19    12 of 12 runs pass      fails: bin 0 reads 131,054, bin 1 524,272
lower count, bit 19    not run                 fails: bin 0 reads 65,519, bin 1 458,737
=====================  ======================  ============================================

Both faults are [[fault]] entries of signoff/rxdsp.toml, with their
patches in tests/cases/. The sign-off faults check plants each in a copy
and expects run eye to fail. The ECO's configuration has no such entry,
since its patches apply to a copy in the build folder. The same two lines
of RTL stand in the patched copy, and its bench carries the same test.

3 Results
=========

``RUN_NUMBER=24 SIGNOFF_ARGS=--record make signoff`` ran after ``make
eco2-final`` in the working checkout of commit aaea02b, whose build folder
started empty. The base database took 138 minutes from synthesis to the
ECO's GDS, and ``make signoff`` took 85 minutes more. The sign-off command
gave SIGNOFF PASS on rxdsp (30 checks, faults 2 of 2 caught) and on
rxdsp_eco2 (30 checks), and every own check of both passed. The 18
recorded figures of each level are those of run 23 (runs/signoff.csv is
unchanged), and so are the clock report, the crossing report, the hold
buffers by class and the routed picture, which has the same bytes.

==================================  =====================  =====================
Figure                              Run 23 (ECO)           Run 24 (ECO)
==================================  =====================  =====================
setup, worst (func, SS)             +8.4 ps                +8.4 ps
hold, worst (FF)                    +5.64 ps               +5.64 ps
hold buffers                        1,377                  1,377
placed cells                        49,245                 49,245
power at the workload               61.227 mW              61.227 mW
signed crossing targets at SS       618 of 712             618 of 712
lines / branches covered            98.0% / 96.0%          98.0% / 96.5%
mutants, all / control              30 of 30 / 20 of 20    30 of 30 / 20 of 20
bench simulation (12 runs)          15.3 s                 15.2 s
==================================  =====================  =====================

Branch coverage rose by two branches on each level (the release 1.4
level from 433 to 435 of 453, 96.0%), and neither saturating arm of the
eye accumulators is in the uncovered list now. The bench passed on the
synthesized and the final netlist from four starts each, and run eye took
16 to 27 s on the final netlists. The mutant draw is unchanged, since no
RTL changed.

4 Not checked
=============

The long-dwell sweep is read at bins 0 and 1 only, and it is still running
when the run ends. No bin between counts of 481 and 983,024 is read. The
test shows each count bit high at least once, but not every carry into
bit 19 from a count below it.
