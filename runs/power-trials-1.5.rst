Power and budget trials for release 1.5
=======================================

Release 1.4's top met 0.909 ns but drew 17.678 pJ a cycle of its own logic
against the goal of 17.0, and its routed layout put 28 tile pins later than the
tiles' 600 ps input budget. The diagnosis of that layout (the top diagnosis
record) found that the repeaters' power is mostly the wire that they drive, so
the trials below changed how the top's flow repairs and places, not the RTL.
Every trial ran the top from its floorplan with the same constraints, on the
tile that the trial names, and was judged after the clock tree for setup, at
global routing for overflow, and on its final layout for power and the tile pin
budgets.

Power is the flow's own report (``make top-power POWER_STAGE=8_final``) with
the workload's activity from release 1.4's sign-off. On release 1.4's final
layout that report gives 19.793 mW of own logic where the sign-off gives
19.447 mW, so the energy column scales the flow's figure by 0.9825 and
multiplies by the period. The budget column is the smallest margin of
``make tile-pin-budgets`` over all tiles and both directions (release 1.4:
-32.9 ps at T4's ``ref_in_row[55]``).

What each trial changed, against the flow of release 1.4:

- A. The flow holds the tile pins to their budgets (output delays on tile
  inputs and input delays on tile outputs, counted then from the tile's mean
  register latency, 145.6 ps), and ``repair_timing -recover_power 100`` runs
  after setup repair at the clock tree and at global routing.
- B. Power recovery alone, without the budgets.
- C. As A with the reference register's latency (166.8 ps) and the broadcast's
  300 nets given M5 to M7 before the port buffers.
- D. As A with the reference register's latency.
- E. The budgets alone, no power recovery.
- F. As E, on release 1.4's tile.
- G. As E, placement density 0.65.
- H. As F, placement density 0.65.
- I. As F, placement density 0.70.
- J. As H, with the tile's abstract covering its chain pins with one M5
  obstruction (the router-marker record). This is the release flow.
- K. As J, with the SRAM grid's M6 straps 0.160 um wide instead of 0.288, to
  free M6 tracks over the SRAMs' pin edges, where J's one remaining gcell over
  capacity lies.
- L. As J, without the early electrical repair at global placement, which
  left the timing-driven pass to buffer.

Trials A to E and G ran with the route stage split in two sessions, global and
detailed, which rebuilt the tile. That tile left the top 21 to 27 router
markers at the tile's pins, where release 1.4's tile leaves 4, so the route
stage went back to one session, which reproduces release 1.4's tile bit for bit
(its final DEF has the same checksum), and F, H and I ran on it.

=====  ====  =======  =========  ===========  ======  ========  ==============  =============  ========  =======
Trial  Tile  Density  Repeaters  Repeater mW  Own mW  pJ/cycle  WNS tree / end  Budget margin  Overflow  Markers
=====  ====  =======  =========  ===========  ======  ========  ==============  =============  ========  =======
1.4    1.4   0.55     28,764     7.966        19.793  17.68     +16.3 / +31     -32.9          18 / 11   4
A      new   0.55     29,115     8.556        20.315  18.14     +8.1 / +33      --             11 / 8    25
B      new   0.55     27,365     8.174        20.118  17.97     +16.8 / +34     +52.1          11 / 18   27
C      new   0.55     27,846     8.493        20.420  18.24     +16.3 / +42     +44.8          52 / 69   21
D      new   0.55     --         --           --      --        --              --             --        --
E      new   0.55     29,917     8.406        20.118  17.97     +3.6 / +21      +62.3          9 / 4     23
F      1.4   0.55     28,616     7.919        19.528  17.44     +7.9 / +30      +74.1          4 / 2     4
G      new   0.65     32,424     8.095        19.598  17.50     -0.8 / +17      +79.2          7 / 7     27
H      1.4   0.65     27,422     7.495        19.051  17.01     +31.4 / +35     +89.1          3 / 14    4
I      1.4   0.70     29,047     8.170        19.896  17.77     +5.9 / +48      +86.5          22 / 42   4
J      1.4   0.65     30,934     7.937        19.715  17.61     +4.0 / +22      +57.3          8 / 1     0
K      1.4   0.65     28,855     7.897        19.805  17.69     +16.9 / +31     --             6 / 17    0
L      1.4   0.65     31,956     7.903        19.615  17.52     +0.7 / +7       +28.1          9 / 6     0
=====  ====  =======  =========  ===========  ======  ========  ==============  =============  ========  =======

D stopped at the final stage, where the extraction found 6 shorts between nets. J's flow, run
again as the release (run ``clean-j``), gave the same layout and 17.637 pJ in
the sign-off against the 17.61 pJ scaled here.

Repeaters are the data repeaters of the flow's power report, WNS is in ps,
and overflow is the tracks over the adjusted capacity after the first global
route and after the repair's route. A's budget margin was not measured, since the
check was written during the trials. G's margin covers T1 to T7, because T0's
line was not kept. WNS is the flow's own stage report, after the clock tree and
at the final stage (release 1.4's sign-off read +43.2 ps).

J, K and L ran at 8 threads, the rest at 4 or 6. K's budget margin was not
measured, and its drop at TT in the flow's own analysis rose from 0.93% to
1.50% of VDD, a cost that K's overflow did not repay.

What the trials show:

- Holding the budgets works. Every trial with them (C and E to I) and B
  without them passed the check, with at least 44.8 ps in hand, where release
  1.4 failed by 32.9 ps. F, with the budgets, drew less than release 1.4
  without them, so the budgets cost no power that the trials could measure.
- Power recovery did not save power. A, with it, drew more than E without it,
  and D stopped with shorts in its detailed route.
- The broadcast on M5 to M7 (C) drew more and overflowed most, which agrees
  with the diagnosis that its wire is already near the shortest tree.
- The tile's routing alone moved the top by 0.6 mW (E against F), and the
  tile's abstract alone by 0.66 mW (H against J), as much as any change that
  the trials made. Density 0.65 gave the lowest power (H), but 0.70 gave more
  than 0.55, so that gain is within the spread.
- Without the early repair (L) the gplace stage's slew buffers all but
  vanished (83 cells against 4,386 in J), but the timing-driven pass and the
  setup repairs put 17,395 rebuffers in their place (6.20 mW), and the total
  moved by 0.1 mW.
- The overflow moves with every change. Narrower SRAM straps (K), at the
  cause that J's gcell showed, gave 17 tracks over instead of 1.

The flow of release 1.5 keeps the budgets, drops power recovery, routes in one
session, places the top at density 0.65 and takes the tile's abstract with the
chain pins covered (J). Its energy lies about 0.6 pJ above the goal on the
scaled figure, and the release run gives the sign-off's. Placement that follows
the data flow, which the diagnosis puts at about 0.3 mW, was not tried.
