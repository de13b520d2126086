==============
Stallion-EQ runs
==============

Every run below is the flow of this repository at the commit named, with
8 OpenROAD threads unless stated. Slack is in ps at SS for setup and at FF for
hold, on the parasitics of the stage (placement estimate, global route
estimate, or extraction by the sign-off command). Cells are placed standard
cells without fill, taps and endcaps.

The table lists every run that reached or decided something.

======  ==========  =====================  =======  =====  ======  ========  =====  =========  ======
Run     Commit      Stage reached          WNS      TNS    Hold    Overflow  DRC    Area um2   Cells
======  ==========  =====================  =======  =====  ======  ========  =====  =========  ======
P1      6b4c0ae     Detailed placement     +137     0      n/a     n/a       n/a    10,090     51,376
P2      6b4c0ae     Stitched placement     +103.8   0      n/a     n/a       n/a    10,073     45,992
C1      6b4c0ae     Clock tree, macros     +71.8    0      +6.7    n/a       n/a    10,486     51,249
                    hung on leaves
A       6b4c0ae     Global route, then     +47.8    0      +14.4   0         crash  10,617     52,830
                    router crash
B       b200ea0     Global route           +35.7    0      +14.5   0         n/a    10,612     52,766
B       b200ea0     Detailed route         RUN_B_ROUTE
======  ==========  =====================  =======  =====  ======  ========  =====  =========  ======

Run records:

* Placement and the first synthesis are described in the specification, section
  on sizes (first synthesis 42,970 cells, 5,650 flops, outline 311.904 x 62.370
  um).
* The clock tree runs C1, A and B are described in the clock tree record.
* The router crash of run A is described in the route crash record.
