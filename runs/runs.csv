run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
01,05c9cb9,synthesis,0.11,0,,,,1816389,first synthesis at K=18 with two snapshot buffers; 73285 cells
02,05c9cb9,place,0.284,0,-0.228,84 edges (trial),,3551000,trial floorplan; ideal clocks; die 2176.24 x 1632.18
03,05c9cb9,route,0.237,0,0.049,153 tracks on 91 edges,0,3552015,first routed layout of the trial placement; sign-off timing failed parasitics and scan port buffers
04,544a18a,route,0.621,0,0.038,0,0,3983109,three snapshot buffers; full sign-off FAIL on rtl structure crossings ir record; drc and lvs pass
05,c22b82a,route,0.610,0,0.048,0,0,3926620,deferred close; outline 2288.12 x 1716.09; lvs pass; drc clean but one part of the extra rules unfinished; drop 0.17 %
06,a219844,signoff,0.737,0,0.055,0,0,3926600,parity capture flops kept; whole sign-off run SIGNOFF PASS (drc with extra rules)
07,f718484,signoff,0.737,0,0.055,0,0,3926620,clean checkout; limits with capture mode and die area goal; make signoff rebuilt the layout bit for bit; SIGNOFF PASS (drc with extra rules)
08,0bcad71,signoff,0.442,0,0.070,0,0,3926620,parity revision by ECO on run 07: 346 cells added 0 moved 50 removed; SIGNOFF PASS (drc with extra rules)
09,44afe04,release,0.737/0.442,0,0.055/0.070,0,0,3926620,release 1.0: make signoff --release in a fresh clone; both revisions SIGNOFF PASS (base 30 passed; parity 31 passed)
10,73c7003,release,0.737/0.442,0,0.055/0.070,0,0,3926620,release 1.0.1: mutant draws of seeds 1-4 met on both configurations; exact parity flag and run-end checks; make signoff --release in a fresh clone 12 passed; both revisions SIGNOFF PASS; layouts equal runs 07 and 08
11,73c7003,analysis,0.737,0,0.055,0,0,3926620,power of release 1.0.1 by unit and kind: 134.63 mW; 69% in the clock tree and flop clock pins; six gating changes estimated at about 50 mW
12,uncommitted,route,,,,0,0,3926620,first gated layout (basis as an unpacked array): 92.62 mW; sign-off rtl check error (inferred memory) and crossings fail on new chain ends
13,e2be121,signoff,0.146,0,0.051,0,not run,3926620,packed basis; every finished check passed at 91.74 mW; DRC stopped; clock gates up to 659 um from their registers; parity ECO 92.10 mW
14,9d354dd,signoff,0.321/0.319,0,0.048/0.053,0,0,3926620,clock gates at the middle of their registers; base SIGNOFF PASS 29 passed at 91.83 mW (drc with extra rules); parity ECO 346 added 0 moved at 92.18 mW; recorded
15,c4ce940,release,0.321/0.319,0,0.048/0.053,0,0,3926620,release 1.1: make signoff --release in a fresh clone 13 passed in 40 min; both revisions SIGNOFF PASS (base 30 passed; parity 31 passed); layouts equal run 14; 91.8 and 92.2 mW
16,ec5424f,signoff checks,0.538/0.239,0,0.008/0.009,0,not run,3708431,outline 2223.64 x 1667.73 at 51.89 % start; one tie a macro's eight tied pins (-1355 ties); --only checks pass after new feed points and chain-end crossing; parity ECO fixed for a spare flop ending a chain (346 added 48 removed); 91.94 and 92.31 mW
17,0aedb06,signoff,0.538/0.239,0,0.008/0.009,0,0,3708431,whole sign-off runs of run 16's layouts: base SIGNOFF PASS 29 passed at 91.94 mW; parity SIGNOFF PASS 30 passed at 92.31 mW (drc with extra rules); mutants 27/30 20/20 both; recorded
18,a005ad6,release,0.538/0.239,0,0.008/0.009,0,0,3708431,release 1.2: make signoff --release in a fresh clone 13 passed in 54 min; both revisions SIGNOFF PASS (base 29 passed; parity 30 passed; lock checked in a second clone); layouts equal run 17; CI 9 passed in 14 min 51 s
19,87359e2,signoff checks,0.096/0.096,0,0.022/0.022,0,not run,3708431,155 MHz grade: release 1.2 RTL synthesized and laid out at 6.45 ns; every path group closes in the layout (drain write data +0.096; plane and row gate enables +0.353 and +0.619); parity mux moved beside the macro field flops (read row +0.287 -> +0.426); bare row bit check after an equivalence miss (slice 2 bit 1 by a new mux; 347 added); 101.22 mW
20,87359e2,signoff,0.096/0.096,0,0.022/0.022,0,0,3708431,whole sign-off runs at 6.45 ns: base SIGNOFF PASS 29 passed at 101.22 mW; parity SIGNOFF PASS 30 passed at 101.59 mW (drc with extra rules); +0.786 ns at 7.14 ns; mutants 27/30 20/20 both; recorded
21,9a329df,release,0.096/0.096,0,0.022/0.022,0,0,3708431,release 1.3 (155 MHz grade): make signoff --release in a fresh clone 13 passed in 56 min; both revisions SIGNOFF PASS (base 29 passed; parity 30 passed; lock checked in a second clone); layouts equal run 20; CI 9 passed in 19 min 7 s
22,049a934,signoff checks,0.289,0,0.012,0,not run,3708431,base laid out again at 6.45 ns with 142 spare islands (2556 cells; 35297 um2; 1.26 % of the free area beside the 51.99 % start); judged at placement and global route against run 19 (no overflow; tightest tile 117 %); timing only: setup +0.289 (plane gate enable) hold +0.012 (shift; +0.022 in run 20); parity ECO unchanged: 347 added; 0 moved; no spare taken
23,0f874cf,eco,0.288,0,0.012,0,0,3708431,revision B in metal on base and parity: 66 spares (56 functions and 10 buffers); 0 cells added; decision held from the cycle after the read issue; equivalence miss fixed by and-ing with log_waiting; fanout miss fixed by island buffers; three attempts to hold Metal4 and Metal5 failed so Metal1-5 and Via1-4 change and the top metals are held
24,0f874cf,signoff,0.289/0.285/0.288/0.285,0,0.012/0.012/0.012/0.012,0,0,3708431,sign-off of base; parity; base B; parity B with --record: base SIGNOFF PASS 29 and base B SIGNOFF PASS 30 (drc with extra rules); parity and parity B main processes killed by memory with four runs at once; rerun as every check but drc (29 passed each) and drc with extra rules alone (pass); 100.75/101.12/100.67/101.04 mW; mutants 27/30 27/30 29/30 28/30 and 20/20 all; +0.980 ns at 7.14 ns (base)
25,b89b374,release,0.289/0.285/0.288/0.285,0,0.012/0.012/0.012/0.012,0,0,3708431,release 1.4: make signoff --release in a fresh clone 20 passed 1 failed in 1 h 42 min; all four SIGNOFF PASS (29/30/30/30 passed); layouts equal run 24; power table stopped at the unclocked spare flops and passed in the same clone at 2e749ed; lock checked in a second clone; CI 11 passed in a fresh clone of 5a29caf
26,821d6ed,signoff checks,0.244,0,0.049,0,not run,3998060,deep-store derivative first layout at 7.14 ns (four macros a slice; 17 macros; die 2308.84 x 1731.63 um from its netlist at 52 %; log macro at the top of the band); judged at placement and global route against run 22 (no overflow; tightest tile 124 % in the neck by the log macro); 19 checks passed but drc; drc run stopped when the layout was replaced
27,b44ccd9,eco,0.756,0,0.044,0,0,3998060,derivative laid out again with the log macro 200 um down the band (tightest tile 119 %; 1584 fewer cells; 178 spare islands; farthest register 180.8 um); parity ECO 426 cells with delay and buffer per tree then 394 with balanced trees; trees moved to the macro pins after a slew miss (66b71ba); equivalent; flow figures
28,66b71ba,signoff,0.411/0.410,0,0.034/0.046,0,0,3998060,sign-off of the derivative and its parity revision at 7.14 ns with --record and drc extra rules: parity SIGNOFF PASS 30; derivative 27 passed with coverage and mutants stopped on the extra bench sweep then passed after its fix; 93.65/93.94 mW; mutants 28/30 and 20/20; -0.279 ns at 6.45 ns for information
29,5c01b27,release,0.289/0.285/0.288/0.285/0.411/0.410,0,0.012/0.012/0.012/0.012/0.034/0.046,0,0,3708431/3998060,release 1.5: make signoff --release in a fresh clone of 5c01b27 31 passed 0 failed in 1 h 43 min with two sign-off runs at a time; all six SIGNOFF PASS (29/30/30/30/29/30 passed); the six layouts equal the committed digests (released four as in release 1.4); lock passed in the checkout beside the locked copies
30,b4763fa,signoff,0.287/0.284,0,0.012/0.012,0,0,3708431,revision B of both revisions again with every old wire held in its own routing session and the new wires spliced into the patched DEF; Via3 Metal4 Via4 and Metal5 held (5 masks changed against 9 in run 23); five routing trials; frozen 15 of 15; SIGNOFF PASS 31 and 31 with drc extra rules; equivalent; 100.67/101.04 mW; response error flop setup +0.463/+0.429 ns
31,f24694a,release,0.289/0.285/0.287/0.284/0.411/0.410,0,0.012/0.012/0.012/0.012/0.034/0.046,0,0,3708431/3998060,release 1.6: make signoff in a fresh clone of f24694a; its 25 build and check steps passed in 40 min (held-mask check of both revisions B included); the six sign-off runs refused --release with --record and were made again in the same build with --release alone (9 of 9 in 1 h 26 min); all six SIGNOFF PASS (29/30/30/30/29/30); the six layouts equal the committed digests; figures of both revisions B recorded in runs of their own
32,3cfd0d8,views,0.278/0.274/0.276/0.273,0,0.011/0.012/0.011/0.012,0,not run,3708431,views of the four released configurations rebuilt on a new machine; layouts equal the committed digests; slack read from the views in OpenSTA (11 ps below sign-off for setup and within 1 ps for hold); insertion delays 1.583 to 1.841 ns at slow (0.09 to 0.12 ns earlier than the release 1.3 figures of the notes); no sign-off run
