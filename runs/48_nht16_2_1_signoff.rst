Run 48: whole sign-off of nht16 version 2.1
===========================================

The recovered layout with the slew check on the clock leaves (run 46, final DEF f51576fc) went
through a whole sign-off and the target checks with ``make DESIGN=nht16 signoff_level
SIGNOFF_FLAGS=--record`` at THREADS=8, on the working build of commit a00656b with its views::

   PASS  clocks       13 of 13 items passed, 3657 s
   PASS  power        4 of 4 items passed, 4179 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nht16: 29 passed; not applicable: frozen, antenna, levels, faults, record
   all targets met

This is not the release run: the build was the working one, not a clean checkout, and
``--release`` was not run. The figures that it wrote to ``runs/signoff.csv`` are committed.

=====================================  ==================  ==================  ==============
Figure                                 Release 2.0         Version 2.1         Limit or goal
                                       (run 44)            (this run)
=====================================  ==================  ==================  ==============
``power_mw`` at SS                     144.414             141.637             141.7
logic and clock (``power_mw`` less     26.722              23.945 (-10.4%)     -10%
the SRAMs, ``make power``)
``leakage_power_mw`` at SS             3.658               2.467               3.658
setup func SS / TT / FF (ps)           +31.4 / +146.3 /    +12.8 / +136.5 /    0
                                       +204.9              +200.2
hold func SS / FF (ps)                 +33.1 / +17.9       +29.8 / +15.0       0
clock-pin slew at TT (ps)              57.8                57.8                60
core_clk insertion, mean / latest      279.7 / 314.5       283.9 / 324.6       350
(ps, ``make targets``)
skew among unshifted flops (ps)        33.3                41.3                80
credit offset, mean and range (ps)     +30.9 (+26.0 to     +36.7 (+31.0 to     +30 within 20
                                       +35.3)              +41.3)
cfg_clk against core_clk (ps)          -21.5               -20.9               80
port registers from the mean, SS (ps)  13.9                11.2                42
static IR drop, VDD / VSS              1.42% / -           1.41% / 1.35%       3%
hold buffers, share of cell area       4.62%               4.62%               10%
SLVT cells                             15.57%              1.16%               25%
=====================================  ==================  ==================  ==============

``make DESIGN=nht16 power`` on this run's activity and parasitics gives 141.637 mW, equal to
sign-off's, and by group at SS (mW): clock network 9.386 (2.0: 9.840), registers 3.073
(3.290), combinational logic 4.177 (5.305), hold buffers 0.324 (0.324), repair and port buffers
6.981 (7.960). The tree buffers take 5.134 mW (5.417) and the register clock pins 3.424 mW
(3.545). At TT the total is 147.081 mW (148.410), and leakage is 2.467, 2.107 and 2.090 mW at
SS, TT and FF (3.658, 2.302, 2.215).

The power goal is met by 0.06 mW. Setup at SS is the figure that the recovery spent: +12.8 ps
at sign-off against the stage's +20.0 ps on the flow's extraction. The slowest clock pin at TT,
behind the leaf that the slew check kept SLVT, reads 57.8 ps as in release 2.0.
