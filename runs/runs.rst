.. ---------------------------------------------------------------------------
.. runs.rst : table of runs
.. ---------------------------------------------------------------------------

================
Azores-KCP runs
================

Each row is one run that decided something, with the commit it ran on. The
records beside this table give the failing paths or report lines, the
diagnosis and the fix. Placed figures use ideal clocks and placement wire
estimates, and the top's use lane views from the placed lane, so they are
estimates until the clock trees and routes exist.

1. Run table
============

The following table lists the runs in order.

=====  ========  =======  ============  ========  ==========  ========  ========  ==========  ==========================  ====================================
Run    Level     Commit   Stage         WNS (ns)  TNS (ns)    Hold      Overflow  DRC         Area                        Record
=====  ========  =======  ============  ========  ==========  ========  ========  ==========  ==========================  ====================================
M1     model     b252980  cycle model   n/a       n/a         n/a       n/a       n/a         5,063 cycles a step         kcp_model_schedule.rst
L1     kcp_lane  f7fd7db  placed        +1.066    0           -0.160    n/a       n/a         896.5 x 700 um, 60%         kcp_lane_outline.rst
L2     kcp_lane  c8446bd  placed        +1.063    0           +0.101    n/a       n/a         717.5 x 840.5 um, 61.2%     kcp_lane_placed_hold.rst
T1     kcp_top   9b1a6eb  placed        +0.326    0           +0.149    6.4%      n/a         3,169.4 x 2,124.3 um        kcp_top_placed.rst
B1     kcp_top   2d20b6c  RTL bench     n/a       n/a         n/a       n/a       n/a         5,089 cycles a step         kcp_top_bench.rst
L3     kcp_lane  69b0243  routed        +0.675    0           +0.072    0         see record  717.5 x 840.5 um            kcp_lane_routed.rst
T2     kcp_top   c601909  placed        -1.380    -16.763     +0.154    n/a       n/a         3,169.4 x 2,124.3 um        (CI trial; routed lane views)
T3     kcp_top   e797b58  routed        -0.117    -0.117      +0.050    0         0           3,169.4 x 2,184.16 um       kcp_top_routed.rst
T4     kcp_top   d06312a  sign-off      +0.103    0           +0.115    0         7           3,169.4 x 2,184.16 um       kcp_top_signoff.rst
L4     kcp_lane  70c9841  sign-off      +0.764    0           +0.078    0         0           717.5 x 840.5 um            kcp_lane_routed.rst (PASS)
T5     kcp_top   b73dbe6  sign-off      +0.117    0           +0.116    2,079     0           3,169.4 x 2,184.16 um       kcp_top_signoff.rst
T5a    kcp_top   b73dbe6  ECO trial     n/a       n/a         n/a       0         n/a         3,169.4 x 2,184.16 um       kcp_top_signoff.rst (not landed)
T5b    kcp_top   b73dbe6  routed trial  +0.048    0           +0.038    0         0           3,169.4 x 2,184.16 um       kcp_top_signoff.rst (not landed)
L5     kcp_lane  4f7acca  sign-off      +0.764    0           +0.078    0         0           717.5 x 840.5 um            kcp_lane_routed.rst (PASS)
T6a    kcp_top   9fcd75b  routed trial  +0.173    0           +0.106    2,538     0           3,169.4 x 2,184.16 um       kcp_top_closure.rst (not landed)
T6b    kcp_top   9fcd75b  routed trial  -15.341   -34.736     +0.110    2,284     0           3,169.4 x 2,184.16 um       kcp_top_closure.rst (not landed)
T6c    kcp_top   9fcd75b  routed trial  +0.063    0           +0.109    2,284     0           3,169.4 x 2,184.16 um       kcp_top_closure.rst (not landed)
T6d    kcp_top   9fcd75b  routed trial  -0.002    -0.002      +0.110    2,284     0           3,169.4 x 2,184.16 um       kcp_top_closure.rst (not landed)
T6     kcp_top   9fcd75b  sign-off      +0.132    0           +0.106    2,284     0           3,169.4 x 2,184.16 um       kcp_top_closure.rst (PASS)
E1     lane ECO  80b5a79  ECO trial     -4.315    n/a         +0.090    n/a       0           717.5 x 840.5 um            kcp_eco.rst (not landed)
E2     lane ECO  80b5a79  ECO trial     -5.526    -240.184    +0.090    n/a       0           717.5 x 840.5 um            kcp_eco.rst (not landed)
E3     lane ECO  80b5a79  ECO trial     -1.316    -51.988     +0.090    n/a       0           717.5 x 840.5 um            kcp_eco.rst (not landed)
E4     lane ECO  80b5a79  ECO trial     -0.526    -10.671     +0.082    n/a       0           717.5 x 840.5 um            kcp_eco.rst (not landed)
E5     lane ECO  80b5a79  ECO trial     +0.676    0           +0.091    n/a       0           717.5 x 840.5 um            kcp_eco.rst (not landed)
E6     lane ECO  a6c4224  sign-off      +0.765    0           +0.081    n/a       0           717.5 x 840.5 um            kcp_eco.rst (clocks failed)
E7     lane ECO  6671495  sign-off      +0.765    0           +0.081    n/a       0           717.5 x 840.5 um            kcp_eco.rst (PASS)
ET1    top ECO   6671495  sign-off      +0.089    0           +0.106    n/a       0           3,169.4 x 2,184.16 um       kcp_eco.rst (PASS)
P1     kcp_top   efe9297  routed trial  +0.156    0           +0.103    679       0           3,169.4 x 2,184.16 um       kcp_top_power_flow.rst (1.0 RTL)
L6a    kcp_lane  efe9297  routed trial  +0.833    0           +0.044    0         0           717.5 x 854.1 um            kcp_power_closure.rst (not landed)
L6c    kcp_lane  efe9297  routed trial  +1.015    0           +0.062    0         0           717.5 x 854.1 um            kcp_power_closure.rst (not landed)
L6     kcp_lane  f41d3c3  sign-off      +0.979    0           +0.061    0         0           717.5 x 840.5 um            kcp_power_closure.rst (PASS)
T7a    kcp_top   b4513ac  routed trial  -1.195    -2.064      +0.118    0         0           3,169.4 x 2,184.16 um       kcp_power_closure.rst (not landed)
T7c    kcp_top   b0bd8a7  global route  n/a       n/a         n/a       46        n/a         3,169.4 x 2,184.16 um       kcp_power_closure.rst (not landed)
T7h    kcp_top   f41d3c3  routed trial  -0.043    -0.060      +0.056    0         21 shorts   3,169.4 x 2,184.16 um       kcp_power_closure.rst (not landed)
T7i    kcp_top   f41d3c3  routed trial  -0.545    -9.156      +0.095    0         0           3,169.4 x 2,184.16 um       kcp_power_closure.rst (not landed)
T7p    kcp_top   6967ae5  routed trial  -0.245    -1.137      +0.106    0         0           3,169.4 x 2,184.16 um       kcp_power_closure.rst (ECO stopped)
L7     kcp_lane  6967ae5  sign-off      +0.979    0           +0.061    0         0           717.5 x 840.5 um            kcp_power_closure.rst (PASS)
T7     kcp_top   2d9fe02  sign-off      +0.122    0           +0.096    0         0           3,169.4 x 2,184.16 um       kcp_power_closure.rst (electrical failed)
T8a    kcp_top   47d14cd  routed trial  +0.241    0           +0.101    0         0           3,169.4 x 2,184.16 um       kcp_power_closure.rst (landed)
T8b    kcp_top   9fcaeac  routed trial  -0.333    -0.911      +0.097    0         0           3,169.4 x 2,184.16 um       kcp_power_closure.rst (stopped)
T8     kcp_top   5e97d8d  sign-off      +0.122    0           +0.096    0         0           3,169.4 x 2,184.16 um       kcp_power_closure.rst (PASS)
L8     kcp_lane  80ea2d8  sign-off      +0.979    0           +0.061    0         0           717.5 x 840.5 um            kcp_release_1_1.rst (PASS)
T9     kcp_top   80ea2d8  sign-off      +0.122    0           +0.096    0         0           3,169.4 x 2,184.16 um       kcp_release_1_1.rst (PASS)
B2     kcp_top   3ede98f  RTL bench     n/a       n/a         n/a       n/a       n/a         pivot_end, power bench      kcp_step_end.rst (pass on 1.1)
B3     kcp_top   3ede98f  netlist       n/a       n/a         n/a       n/a       n/a         pivot_end on T9's netlist   kcp_step_end.rst (pass on 1.1)
EP1    top ECO   7ca3259  ECO stage     +0.241    0           +0.101    0         0           0 of 37,419 cells changed   kcp_step_end.rst (DEF equals T9)
ET2    top ECO   3ede98f  sign-off      +0.122    0           +0.096    0         0           3,169.4 x 2,184.16 um       kcp_step_end.rst (failed)
ET2m   top ECO   83c4c6c  mutants       n/a       n/a         n/a       n/a       n/a         27 of 30, 19 of 20          kcp_step_end.rst (passed)
L9     kcp_lane  d33d3af  sign-off      +0.979    0           +0.061    0         0           717.5 x 840.5 um            kcp_release_1_2.rst (PASS)
T10    kcp_top   d33d3af  sign-off      +0.122    0           +0.096    0         0           3,169.4 x 2,184.16 um       kcp_release_1_2.rst (PASS)
ET3    top ECO   d33d3af  sign-off      +0.122    0           +0.096    0         0           3,169.4 x 2,184.16 um       kcp_release_1_2.rst (OPEN, tool rows)
PB1    kcp_top   b09cfce  RTL bench     n/a       n/a         n/a       n/a       n/a         top testbench, 12 runs      kcp_pivot_bench.rst (partial, pass)
PB2    kcp_top   4eb9b0c  mutants       n/a       n/a         n/a       n/a       n/a         27 of 30, 19 of 20          kcp_pivot_bench.rst (partial, pass)
PB3    kcp_top   b09cfce  RTL bench     n/a       n/a         n/a       n/a       n/a         pivot bench, two runs       kcp_pivot_bench.rst (pass)
PB4    kcp_top   b09cfce  bad inputs    n/a       n/a         n/a       n/a       n/a         two planted RTL faults      kcp_pivot_bench.rst (both failed)
FT1    kcp_lane  6c9948d  RTL bench     n/a       n/a         n/a       n/a       n/a         FMA test, lane testbench    kcp_fma_tests.rst (pass)
FT2    kcp_lane  6c9948d  bad input     n/a       n/a         n/a       n/a       n/a         c_lost out of the sticky    kcp_fma_tests.rst (both failed)
FT3    kcp_lane  6c9948d  mutants       n/a       n/a         n/a       n/a       n/a         29 of 30, 20 of 20          kcp_fma_tests.rst (partial, pass)
HV1    hand-off  60fba06  hand-off set  +0.239    n/a         +0.101    n/a       n/a         top origin 5.949 ns at ss   kcp_handoff_views.rst (flow's SPEF)
HV2a   hand-off  60fba06  hand-off set  +0.120    n/a         +0.096    n/a       n/a         outputs up to 0.45 ns off   kcp_handoff_views.rst (not landed)
HV2b   hand-off  60fba06  hand-off set  +0.120    n/a         +0.096    n/a       n/a         outputs up to 0.45 ns off   kcp_handoff_views.rst (not landed)
HV3    hand-off  d2a6c4e  hand-off set  +0.122    n/a         +0.096    n/a       n/a         top origin 5.840 ns at ss   kcp_handoff_views.rst (90 of 90 agree)
MP1    kcp_top   693e42d  mutant proof  n/a       n/a         n/a       n/a       n/a         survivors 5 and 19 proved   kcp_mutants.rst (section 9)
MP2    kcp_top   693e42d  mutant proof  n/a       n/a         n/a       n/a       n/a         5 and 19 again on Yices     kcp_mutants.rst (section 9)
MP3    kcp_top   693e42d  unit sim      n/a       n/a         n/a       n/a       n/a         5 changes p0_wdata          kcp_mutants.rst (section 9.1)
L10    kcp_lane  9ecd768  sign-off      +1.069    0           +0.047    0         0           59.98% at the scan swap     kcp_lane_area.rst (record only failed)
L11    kcp_lane  62f742e  sign-off      +1.211    0           +0.058    0         0           59.98% at the scan swap     kcp_lane_area.rst (PASS, not landed)
T11    kcp_top   9ecd768  routed trial  -3.6      n/a         n/a       n/a       n/a         skew 1.105 ns at GR         kcp_lane_area.rst (stopped)
T11d   kcp_top   02b3d16  routed trial  -3.633    -70.6       +0.097    86,303    n/a         skew 0.750 ns at GR         kcp_lane_area.rst (GRT-0232)
T11e   kcp_top   6cd3664  routed trial  -1.605    -180.6      +0.093    77,612    n/a         skew 0.531 ns at GR         kcp_lane_area.rst (ECO diverged)
T11f   kcp_top   6cd3664  GR trial      -1.283    -46.4       +0.096    75,138    n/a         skew 0.529 ns at GR         kcp_lane_area.rst (not landed)
T11g   kcp_top   6cd3664  GR trial      -2.112    -79.7       +0.092    n/a       n/a         skew 0.417 ns at GR         kcp_lane_area.rst (not landed)
LR0    kcp_lane  60fba06  release bars  +0.979    0           +0.061    0         0           717.5 x 840.5 um            kcp_release_1_3.rst (PASS)
TR0    kcp_top   60fba06  release bars  +0.122    0           +0.096    0         0           3,169.4 x 2,184.16 um       kcp_release_1_3.rst (levels failed)
L12    kcp_lane  71766ed  sign-off      +0.979    0           +0.061    0         0           717.5 x 840.5 um            kcp_release_1_3.rst (PASS)
T12    kcp_top   71766ed  sign-off      +0.122    0           +0.096    0         0           3,169.4 x 2,184.16 um       kcp_release_1_3.rst (PASS)
L13    kcp_lane  71766ed  release       +0.979    0           +0.061    0         0           717.5 x 840.5 um            kcp_release_1_3.rst (PASS)
T13    kcp_top   71766ed  release       +0.122    0           +0.096    0         0           3,169.4 x 2,184.16 um       kcp_release_1_3.rst (PASS)
MP4    kcp_top   5749a8b  mutant proof  n/a       n/a         n/a       n/a       n/a         survivors 5 and 19 proved   kcp_miter_checks.rst (0 failed)
FE1    miters    81040d4  elaboration   n/a       n/a         n/a       n/a       n/a         17 of 17 miter tasks        kcp_miter_checks.rst (pass)
FE2    miters    81040d4  bad input     n/a       n/a         n/a       n/a       n/a         empty multiply-add model    kcp_miter_checks.rst (10 failed)
QC1    kcp_top   81040d4  RTL bench     n/a       n/a         n/a       n/a       n/a         queue check, three runs     kcp_miter_checks.rst (pass)
QC2    kcp_top   81040d4  bad input     n/a       n/a         n/a       n/a       n/a         no Cholesky write grant     kcp_miter_checks.rst (3 stopped)
QS1    kcp_top   81040d4  mutants       n/a       n/a         n/a       n/a       n/a         27 of 30, 19 of 20          kcp_miter_checks.rst (partial, pass)
VP1    kcp_lane  2bcd79c  views         n/a       n/a         n/a       n/a       n/a         views equal the set's       kcp_lane_view_parasitics.rst
VP2    kcp_top   2bcd79c  timing        +0.103    0           +0.096    n/a       n/a         release 1.2 top, new views  kcp_lane_view_parasitics.rst
L14    kcp_lane  339410c  sign-off      +1.211    0           +0.058    0         0           717.5 x 840.5 um, 59.98%    kcp_lane_area.rst (record failed)
T14a   kcp_top   5749a8b  GR trial      n/a       n/a         n/a       failed    n/a         no regions, L14a views      kcp_top_north_writes.rst
X1     kcp_top   5749a8b  GR trial      -3.140    -15.95      +0.072    0         n/a         no regions, L9 views        kcp_top_north_writes.rst
T14b   kcp_top   7bca6ef  GR trial      n/a       n/a         n/a       2         n/a         regions, L14a views         kcp_top_north_writes.rst
T14b9  kcp_top   7bca6ef  GR trial      +0.096    0           +0.061    0         n/a         regions, L9 views           kcp_top_north_writes.rst
T14c   kcp_top   7bca6ef  GR trial      n/a       n/a         n/a       2         n/a         100 rounds, L14a views      kcp_top_north_writes.rst (not kept)
T14d   kcp_top   7bca6ef  GR trial      n/a       n/a         n/a       failed    n/a         density 0.55, L14a views    kcp_top_north_writes.rst (not kept)
W480   kcp_top   7bca6ef  GR trial      -0.497    -28.98      +0.070    0         n/a         regions 480 um, L14b views  kcp_top_north_writes.rst (not kept)
WFULL  kcp_top   7bca6ef  GR trial      n/a       n/a         n/a       failed    n/a         regions bank wide           kcp_top_north_writes.rst (not kept)
T14e   kcp_top   7bca6ef  routed trial  -0.160    -0.789      +0.053    0         0           regions, L14b views         kcp_top_north_writes.rst
T14f   kcp_top   3971534  sign-off      +0.208    0           +0.055    0         0           own cells 45.017 mW         kcp_top_north_writes.rst (clocks, goals)
T14g   kcp_top   2642214  sign-off      +0.206    0           +0.055    0         0           own cells 45.023 mW         kcp_top_north_writes.rst (goals)
T14h9  kcp_top   f02ee57  GR trial      -0.026    -0.031      +0.094    0         n/a         owners, L9 views            kcp_top_north_writes.rst
T14ha  kcp_top   f02ee57  GR trial      +0.141    0           +0.032    0         n/a         owners, L14a views          kcp_top_north_writes.rst
T14h   kcp_top   f02ee57  sign-off      +0.361    0           +0.035    0         0           own cells 39.118 mW         kcp_top_north_writes.rst (levels, record)
L15    kcp_lane  2dc3da1  sign-off      +1.211    0           +0.058    0         0           717.5 x 840.5 um, 59.98%    kcp_release_1_4.rst (PASS)
T15    kcp_top   2dc3da1  sign-off      +0.361    0           +0.035    0         0           3,169.4 x 2,184.16 um       kcp_release_1_4.rst (PASS)
L16    kcp_lane  2dc3da1  release       +1.211    0           +0.058    0         0           717.5 x 840.5 um            kcp_release_1_4.rst (PASS)
T16    kcp_top   2dc3da1  release       +0.361    0           +0.035    0         0           3,169.4 x 2,184.16 um       kcp_release_1_4.rst (PASS)
HV4    kcp_top   2dc3da1  hand-off      n/a       n/a         n/a       n/a       n/a         set release, 597 MB         kcp_release_1_4.rst (89 of 89 agree)
MP5    kcp_top   2dc3da1  mutant proof  n/a       n/a         n/a       n/a       n/a         survivors 5 and 19 proved   kcp_release_1_4.rst (0 failed)
C14a   both      6ccd26b  test command  n/a       n/a         n/a       n/a       n/a         28 of 29 items              kcp_release_1_4.rst (eco-check-bad)
C14b   both      2dc3da1  test command  n/a       n/a         n/a       n/a       n/a         29 of 29 items, 21.4 min    kcp_release_1_4.rst (pass)
C14c   both      f7b10f3  test command  n/a       n/a         n/a       n/a       n/a         29 of 29 items, 21.5 min    kcp_release_1_4.rst (pass, alone)
L17a   kcp_lane  465626a  sign-off      +1.288    0           +0.057    0         0           spares on the free clock    kcp_spares.rst (electrical, record)
T17a   kcp_top   465626a  sign-off      +0.137    0           +0.050    n/a       0           block 205.06 mW             kcp_spares.rst (levels, goals, record)
L17b   kcp_lane  86bc035  sign-off      +1.080    0           +0.062    0         0           spares on nearest leaves    kcp_spares.rst (clocks)
L17c   kcp_lane  2d197fd  sign-off      +1.274    0           +0.057    0         0           far leaf moved              kcp_spares.rst (PASS)
T17c   kcp_top   2d197fd  GR trial      n/a       n/a         n/a       failed    n/a         L17c views                  kcp_spares.rst (not kept)
X17c   kcp_top   2d197fd  GR trial      n/a       n/a         n/a       failed    n/a         L17c views, no spares       kcp_spares.rst (not kept)
L17    kcp_lane  39b771a  sign-off      +1.269    0           +0.064    0         0           717.5 x 840.5 um            kcp_spares.rst (PASS)
X17    kcp_top   39b771a  GR trial      -0.222    -0.824      +0.043    n/a       n/a         L17 views, no spares        kcp_spares.rst (not kept)
T17d   kcp_top   39b771a  routed trial  -0.077    -0.077      +0.068    n/a       n/a         stopped in electrical ECO   kcp_spares.rst (flow figures)
T17e   kcp_top   39b771a  routed trial  -0.078    -0.078      +0.068    n/a       n/a         far register moved          kcp_spares.rst (flow, not kept)
T17f   kcp_top   39b771a  sign-off      +0.174    0           +0.072    n/a       n/a         own cells 44.68 mW          kcp_spares.rst (partial, pass)
EM1    top ECO   1c02b66  ECO trial     n/a       n/a         n/a       0         0           20 inputs moved, 40 nets    kcp_eco_metal.rst (not landed)
EM2    top ECO   1c02b66  ECO trial     -14.9     n/a         n/a       n/a       75 to 190   80 spares, trial grid       kcp_eco_metal.rst (not landed)
EM3    top ECO   e8486d5  ECO trial     -17.5     n/a         n/a       n/a       1,558       85 spares, 0 cells changed  kcp_eco_metal.rst (not landed)
EM4    top ECO   e8486d5  ECO trial     n/a       n/a         n/a       n/a       1,185       62 spares, 0 cells changed  kcp_eco_metal.rst (not landed)
EM5    top ECO   1966f70  ECO trial     -17.52    n/a         n/a       n/a       5           62 spares, 0 cells changed  kcp_eco_metal.rst (not landed)
EM6    top ECO   1966f70  ECO trial     -15.35    n/a         +0.69     n/a       9           66 spares, 0 cells changed  kcp_eco_metal.rst (not landed)
EM7    top ECO   0960563  ECO trial     -12.47    n/a         +0.83     n/a       7 to 9      66 spares, 0 cells changed  kcp_eco_metal.rst (not landed)
EM8    top ECO   2c39f4a  ECO trial     -19.03    n/a         +0.51     n/a       0           76 spares, 0 cells changed  kcp_eco_metal.rst (not landed)
T18    kcp_top   678921a  sign-off      +0.212    0           +0.069    n/a       0           rich full clusters          kcp_release_1_5.rst (record only)
EM9    top ECO   2f82d34  ECO trial     -5.806    -7.747      +0.411    n/a       1           61 spares, 0 cells changed  kcp_release_1_5.rst (open)
TE1    top ECO   2f82d34  sign-off      -5.805    -7.745      n/a       n/a       1 short     frozen 8 of 9               kcp_release_1_5.rst (stopped)
C15a   both      9816aee  test command  n/a       n/a         n/a       n/a       n/a         33 of 33 items, 21.8 min    kcp_release_1_5.rst (pass)
L18    kcp_lane  6be1581  sign-off      +1.269    0           +0.064    0         0           --record, main build        kcp_release_1_5.rst (PASS)
T19    kcp_top   6be1581  sign-off      +0.212    0           +0.069    n/a       0           --record, main build        kcp_release_1_5.rst (PASS)
L19    kcp_lane  6be1581  sign-off      +1.269    0           +0.064    0         0           --release, main build       kcp_release_1_5.rst (PASS)
T20    kcp_top   6be1581  sign-off      +0.212    0           +0.069    n/a       0           --release, main build       kcp_release_1_5.rst (PASS)
MP6    both      6be1581  mutant proof  n/a       n/a         n/a       n/a       n/a         0 failed, 29 min            kcp_release_1_5.rst (pass)
L20    kcp_lane  6be1581  sign-off      +1.269    0           +0.064    0         0           release call                kcp_release_1_5.rst (PASS)
T21    kcp_top   6be1581  sign-off      +0.212    0           +0.069    n/a       0           release call                kcp_release_1_5.rst (PASS)
TE2    top ECO   6be1581  sign-off      -5.877    -7.69       +0.068    n/a       1 short     release call, 61 spares     kcp_release_1_5.rst (OPEN)
C15c   both      6be1581  test command  n/a       n/a         n/a       n/a       n/a         38 of 38 items, 25.1 min    kcp_release_1_5.rst (pass)
HV6    kcp_top   6be1581  hand-off      n/a       n/a         n/a       n/a       n/a         set release, 618 MB         kcp_release_1_5.rst (87 of 87 agree)
HV7    top ECO   6be1581  hand-off      n/a       n/a         n/a       n/a       n/a         set eco                     kcp_release_1_5.rst (stopped, slack)
EM10   top ECO   982f73f  ECO trial     -5.14     n/a         +0.34     n/a       2           64 spares, placed           kcp_eco_metal.rst (not landed)
EM11   top ECO   8001f67  ECO trial     -2.364    n/a         +0.504    n/a       2           79 spares, 0 cells changed  kcp_eco_metal.rst (not landed)
EM12   top ECO   8001f67  ECO trial     -2.394    n/a         +0.643    n/a       2           79 spares, 0 cells changed  kcp_eco_metal.rst (not landed)
EM13   top ECO   008b085  ECO trial     -0.793    n/a         +0.608    n/a       2           80 spares, 0 cells changed  kcp_eco_metal.rst (not landed)
EM14   top ECO   36fb373  ECO trial     +0.519    0           +0.572    n/a       2           88 spares, 0 cells changed  kcp_eco_metal.rst (not landed)
TE3a   top ECO   36fb373  sign-off      +0.207    0           +0.068    n/a       1           EM14's layout               kcp_eco_metal.rst (FAIL)
EM15   top ECO   36fb373  ECO trial     +0.269    0           +0.584    n/a       0           92 spares, 0 cells changed  kcp_eco_metal.rst (TE3's layout)
C16a   both      36fb373  test command  n/a       n/a         n/a       n/a       n/a         38 of 38 items, 39 min      kcp_release_1_6.rst (pass, shared)
MP7    both      36fb373  mutant proof  n/a       n/a         n/a       n/a       n/a         0 failed, 41 min            kcp_release_1_6.rst (pass)
L21    kcp_lane  36fb373  sign-off      +1.269    0           +0.064    0         0           release call                kcp_release_1_6.rst (PASS)
T22    kcp_top   36fb373  sign-off      +0.212    0           +0.069    n/a       0           release call                kcp_release_1_6.rst (PASS)
TE3    top ECO   36fb373  sign-off      +0.206    0           +0.066    n/a       0           release call, 92 spares     kcp_release_1_6.rst (OPEN)
C16b   both      36fb373  test command  n/a       n/a         n/a       n/a       n/a         38 of 38 items, 42 min      kcp_release_1_6.rst (pass, alone)
L22    kcp_lane  36fb373  sign-off      +1.269    0           +0.064    0         0           --release, call's build     kcp_release_1_6.rst (PASS)
T23    kcp_top   36fb373  sign-off      +0.212    0           +0.069    n/a       0           --release, call's build     kcp_release_1_6.rst (PASS)
HV8    top ECO   36fb373  hand-off      n/a       n/a         n/a       n/a       n/a         set eco, 56 of 57 views     kcp_release_1_6.rst (stopped)
C16c   both      93b6d86  test command  n/a       n/a         n/a       n/a       n/a         38 of 38 items, 43 min      kcp_release_1_6.rst (pass, alone)
T24a   kcp_top   2efd717  GR trial      −2.722    −64.768     +0.103    n/a       n/a         OVERRUN in RTL, views       kcp_release_1_7.rst (stopped)
T24b   kcp_top   2efd717  GR trial      −1.209    −8.645      −25.827   n/a       n/a         scan_en at −26 ns           kcp_release_1_7.rst (stopped)
T24c   kcp_top   2efd717  GR trial      n/a       n/a         n/a       failed    n/a         OVERRUN in RTL, flow views  kcp_release_1_7.rst (not kept)
L23    kcp_lane  24a294f  sign-off      +1.269    0           +0.064    0         0           release call                kcp_release_1_7.rst (PASS)
T24    kcp_top   24a294f  sign-off      +0.212    0           +0.069    n/a       0           release call                kcp_release_1_7.rst (PASS)
C17a   both      24a294f  test command  n/a       n/a         n/a       n/a       n/a         27 passed, 6 failed         kcp_release_1_7.rst (FAIL)
HV9    both      24a294f  hand-off      n/a       n/a         n/a       n/a       n/a         set release, 88 of 88 rows  kcp_release_1_7.rst (pass)
TE4    top ECO   24a294f  sign-off      +0.206    0           +0.066    n/a       0           release call, TE3's DEF     kcp_release_1_7.rst (OPEN)
L24    kcp_lane  24a294f  sign-off      +1.269    0           +0.064    0         0           --release, call's build     kcp_release_1_7.rst (PASS)
T25    kcp_top   24a294f  sign-off      +0.212    0           +0.069    n/a       0           --release, call's build     kcp_release_1_7.rst (PASS)
C17b   both      d77f1f3  test command  n/a       n/a         n/a       n/a       n/a         38 of 38 items, 78 min      kcp_release_1_7.rst (pass, shared)
=====  ========  =======  ============  ========  ==========  ========  ========  ==========  ==========================  ====================================

Hold is the worst hold slack at ff_n40C_1v95, placed or from sign-off. For
routed runs WNS, TNS and hold are sign-off's figures (T3: sign-off setup, and
the flow's TNS and hold), DRC counts the kit's rule deck for sign-off runs and
the router's checker for T3, and overflow is the gcell edges still short of
tracks after the last round of global route. Overflow for T1 is the share
of the die above capacity in the global-route estimate at placement. T3 ran
on e797b58 with the routing scripts that landed in d06312a, L4 on the lane
layout of L3, and T5 on the padding of its commit. T5a (leaf clusters of
32) and T5b (the west corridor's spine buffer fed from the root) changed
one line of the clock tree script each and ran in a build folder of their
own; their WNS and hold are the flow's, T5a's timing ECO did not converge
and T5b's ended with four slew misses. L5 reran the lane's whole sign-off on its unchanged layout with
the density rules and the lane testbench as an extra bench. T6a to T6d are
trials on T5's placement toward T6, each with part of the scripts of 9fcd75b
and the flow's WNS and hold (T6d: sign-off's slack check); the run record
says which part each lacked. E1 to E5 ran the lane's ECO stage on
successive RTL patches and stage scripts before they landed in 80b5a79,
with the flow's WNS, TNS and hold. E6 and E7 are whole sign-off runs of the
ECO lane, and ET1 of the ECO top.

P1 ran the clock gate clusters of 128 registers within 400 um on the RTL
of efe9297, with the floor and without the gates of release 1.1. L6a and L6c are lane trials with the flow's figures, L6 and L7 whole
sign-off runs of the same lane layout (L7 with the lane testbench's last
cases). T7a to T7p are top trials with the flow's figures (T7i's and T7p's
WNS are the routed ones before the timing ECO, T7c's global route stopped
with 46 gcell edges short of free tracks), and T7 is the whole sign-off run
of the routed top of trial T7q. L6a, L6c, T7h and T7i ran with the
changes that their record names on top of the commit given, in build
folders of their own. Overflow counts the gcell edges short of free
tracks from L6 on. The run record gives every trial.

T8a ran the electrical ECO stage of 47d14cd on T7's layout, twice with
the same result, and T8b a variant of it that routed every wire anew in
each round; both give the flow's figures after their last round, and T8b's
are those of its first. T8 is the whole sign-off run of T8a's layout. L8
and T9 are the whole sign-off runs of ``make signoff`` from a clean
checkout of the release commit of 1.1, which rebuilt both levels from
their RTL.

B2 and B3 ran the ECO's new testbench run and power bench in the simulator
on the RTL and on the routed netlists of release 1.1. EP1 is the top's ECO
stage on T9's routed database, with the flow's figures. ET2 is the whole
sign-off run of the ECO top on the build, and ET2m its mutant check again
after the power bench was mended. L9, T10 and ET3 are the whole sign-off
runs of ``make signoff`` from a clean checkout of the release commit of
1.2, which rebuilt both levels from their RTL and the ECO top on T10.

PB1 and PB2 ran the sign-off command on the top with the pivot bench as an
extra bench, PB1 with its lock, design and bench checks, which do not run
extra benches, and PB2 with its coverage and mutant checks, which run it
in Verilator. PB3 ran the pivot bench in the simulator on the RTL, and PB4
on two copies of the RTL, each with one planted fault. PB2 ran on the
files of 4eb9b0c, which the next commit leaves as they are.

FT1 ran the FMA vector test and the lane testbench with its sticky jobs in
the simulator on the RTL, and FT2 on a copy of the RTL whose stage 4 sticky
bit leaves out ``c_lost``. FT3 ran the lane's sign-off command with its
lock, design, coverage and mutant checks, which run the lane testbench in
Verilator.

HV1 to HV3 are runs of ``make handoff`` on copies of the builds and sign-off
runs of L9 and T10. Their WNS and hold are the top's in ``func`` mode at ss
and ff as the set's sessions time them: HV1 with the flow's extraction in
the router's timer, HV2a and HV2b with the sign-off parasitics in the
router's timer (working tree on 60fba06, with this timer's own reference
registers and with sign-off's), and HV3 with the sign-off parasitics in
sign-off's timer.

MP1 is a run of ``make mutant-proofs`` on the Cholesky miter's register
correspondence, with the lane's proofs and all four bad inputs. MP2 ran
the two Cholesky proofs on a second solver, and MP3 simulated the
Cholesky unit beside survivor 5 outside the repository, with a reset timed
at the forward of address 27.

MP4 is a run of ``make mutant-proofs``, the first since the Cholesky
miter's multiply-add model was restored. FE1 elaborated every task of every
miter, and FE2 ran the same check on a copy whose Cholesky multiply-add
model is empty. QC1 ran the top's power bench and both pivot bench runs in
the simulator with the output queue check, QC2 the same on a copy of the RTL
whose arbiter never grants a Cholesky write, and QS1 the top's design,
coverage and mutant checks of the sign-off command, which run both benches
in Verilator.

T5's overflow read 0 in this table and is corrected to the 2,079 edges of
its record (run record of T6, section 4), which counts them as T6's 2,284
are counted. T6's global route log also reads no gcell edge short of free
tracks, which is a different count. T3's 0 is that other count, since its
record gives only the edges short of free tracks. T5's log is no longer at
hand to confirm the 2,079, and T4's record gives no overflow figure against
which its 0 could be checked. The lane's log of L4 reads no edge short of
tracks in either count.

VP1 wrote the lane's views from release 1.2's routed lane with the
extraction in OpenROAD and compared them with the hand-off set of HV3, and
VP2 timed release 1.2's routed top with them in sign-off's timer. L14 is the
lane's whole sign-off on the lane of 339410c, which failed only the record
of release 1.3's figures. T14a to T14ha are trials of the top, each with
the lane views that its record names (L9 from release 1.2's lane, L14a and
L14b from the narrowed lane, by the router's extraction and by sign-off's),
on the commit given or in a working tree on it. Their WNS, TNS and hold are
the global route stage's, their overflow the gcell edges short of free
tracks after its last route ("failed": the first route ended in that
error), and T14e's figures are the flow's routed ones. T14f and T14g are
whole sign-off runs of the top, with the figures of sign-off's slack check.

T14h is the whole sign-off run of the top on the main build at f02ee57,
whose layout the release call rebuilt byte for byte. L15 and T15 are the
whole sign-off runs of ``make signoff`` from a clean checkout of the release
commit of 1.4, L16 and T16 its ``signoff run --release`` runs on the same
build, HV4 the hand-off set of that build, MP5 ``make mutant-proofs`` and
C14a to C14c the test command, each in a clean checkout of its own, C14c
with nothing else running.

EM1 to EM8 are trials of the metal-only ECO stage of the top, in working
trees of the ECO branch after the commits named, on bases that are not
signed off: EM1 on a scratch copy of T15's layout, EM2 on a rebuild of the
top with a trial grid of spare clusters, EM3 to EM7 on the first top of the
spare design and EM8 on its trial T17f. WNS is the worst setup slack through the patch at ss (EM2 and
EM3 at placement, the others routed and extracted by the flow), hold the
same at ff, and DRC the router's violations after the stage.

EM10 to EM15 are trials of the stage for release 1.6 on the base of
release 1.5 in the main build, in working trees whose scripts the commit
named landed (EM15 is 36fb373 as committed); their WNS and hold are the
worst through the patch, routed and extracted by the flow (EM10 placed),
and DRC the router's violations. TE3a is the whole sign-off run of EM14's
layout, with the kit deck's DRC count. L21, T22 and TE3 are the whole
sign-off runs of ``make signoff`` from a clean checkout of the release
commit of 1.6, which rebuilt both base levels byte for byte equal to
release 1.5's and the ECO top on them, and MP7 and C16a ran beside that
call in clean checkouts of their own. C16b is the test command in a clean
checkout with nothing else running, and C16c the same at the commit that
declares the release. L22 and T23 are the ``--release`` runs
and HV8 the ECO top's hand-off set, on a copy of the call's build.

T24a to T24c are trials of the top for release 1.7 with the OVERRUN patch
in its RTL, in working trees on 2efd717; their WNS, TNS and hold are the
global route stage's, with the lane views that their record names. L23,
T24 and TE4 are the whole sign-off runs of ``make signoff`` from a clean
checkout of the release call's commit 24a294f, which rebuilt both base
levels and the ECO top byte for byte equal to release 1.6's, and C17a ran
beside that call in a clean checkout of its own; it failed on a fault of
that commit, which d77f1f3 mends. HV9 is ``make handoff`` on the call's
build, L24 and T25 the ``--release`` runs on a copy of it, and C17b the test
command at d77f1f3 in a clean checkout.
