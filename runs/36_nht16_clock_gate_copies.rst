Run 36: derivative nht16, clock-gate copies at the tree stage (trial)
====================================================================

Run 33 missed the insertion delay because the reorder-buffer slot gates need two or three tree
levels below them to reach their 64 registers, which spread over the crossbar. The tree
builder is asked to copy clock gates where it can prove the copy, but the clock tree stage sets
``dont_touch`` on every gate before the tree is built, so no gate was ever copied, in the base
either. This trial left the gates free while the tree was built and held them again right
after, on the placement of run 33, and took that layout through routing, the ECO stage and
fill in a scratch folder. The committed scripts were not changed, and the trial had no
sign-off run.

The builder made 720 gates out of 200. Each copy clocks a local group of a slot's registers, so
the branches below the gates became shallower and every other branch was balanced to a lower
latency:

=========================================  ====================  ====================
Figure                                     Run 33                Trial
=========================================  ====================  ====================
Tree builder's latency (placement wires)   347.0 to 394.7 ps     298.2 to 328.0 ps
Timing at the tree stage, worst            -30.8 ps              -15.2 ps
Setup at SS after the ECO stage (flow)     +6.1 ps               +19.5 ps
Hold at FF after the ECO stage (flow)      +19.3 ps              +20.0 ps
Insertion delay, router's extraction       346.7 ps mean,        308.4 ps mean,
                                           383.6 ps latest       344.9 ps latest
Credit offset, router's extraction         +27.3 ps              +32.4 ps
                                           (+9.7 to +37.3)       (+26.8 to +36.8)
cfg_clk against core_clk                   -0.5 ps               -30.3 ps
Skew among unshifted flops                 (54.2 ps sign-off)    58.2 ps
Global route overflow after repair         0                     7 edges
=========================================  ====================  ====================

::

   core_clk: 9836 flops and 16 SRAM clock pins, insertion delay 308.4 ps mean, 281.0 to 344.9 ps
   credit: 128 registers of core_clk, offset +32.4 ps (planned +30), +26.8 to +36.8 ps
   clocks: pass

On the layout of run 33 sign-off's SS parasitics read 7.6 ps less at the latest sink than the
router's extraction (376.0 against 383.6 ps), so the trial would meet the 350 ps limit with
room of the same order. The copies bring back 7 gcell edges of overflow at the faces of bank
15, one track each, which the next full pass has to clear before routing.

This is the fix that the next pass of the derivative takes: the clock tree stage leaves the
gates free while the tree is built, under a setting that the base does not set, so that the
base rebuilds bit for bit. Not done here: the change in the committed scripts, the overflow,
and a sign-off of the trial layout.
