===================
Portulaca-VRF runs
===================

1. Table of runs
================

Every run that decided something is listed in the following table, failed
ones too. Slack is the worst at SS for setup and at FF for hold, as the
flow's own report of that stage gives it; sign-off figures are marked as
such. Area is the standard-cell and macro area of the level, from its
database.

======================  =======  ===========  ==================  ========  ========  =========  ====  =============
Run                     Commit   Level        Stage reached       WNS (ps)  TNS (ps)  Hold (ps)  Ovfl  DRC / area
======================  =======  ===========  ==================  ========  ========  =========  ====  =============
trial-synthesis         31da910  both         synthesis           --        --        --         --    see record
bankrow-place-1         d148780  bankrow      placement           +121      0         --         0     -- / 5,286 um2
vrf-place-1             673c38d  vrf          placement           +40.9     0         --         --    -- / 1,513 um2
bankrow-route-1         e7ec9bb  bankrow      global route        +31.8     0         -2.1       0     --
bankrow-final-1         16f485d  bankrow      GDS, views          +43.4     0         +8.5       0     0 / 5,899 um2
vrf-cts-1               2c0658e  vrf          clock tree, repair  -7.5      -13.6     +8.0       --    --
vrf-route-1             2c0658e  vrf          global route        --        --        --         >0    stopped
bankrow-signoff-1       16f485d  bankrow      sign-off (whole)    +49.0     0         +8.4       --    see record
bankrow-signoff-2       caee79d  bankrow      sign-off (whole)    +48.1     0         +8.5       --    DRC pass
bankrow-signoff-3       00685c2  bankrow      sign-off (whole)    +39.0     0         +2.9       --    DRC pass
vrf-route-2             00685c2  vrf          global route        +46.0     0         +3.6       0     --
vrf-route-2 (detail)    00685c2  vrf          detailed route      --        --        --         --    3,002, stopped
bankrow-signoff-4       4dd7082  bankrow      sign-off (whole)    +34.1     0         +6.2       --    DRC pass
vrf-route-3             a616ab8  vrf          detailed route      -18.7     -56.2     -76.2      0     0, stopped
vrf-final-1             4b243b1  vrf          GDS                 +73.2     0         -12.5      0     1 / 2,199 um2
vrf-signoff-1           4b243b1  vrf          sign-off (whole)    +73.2     0         -12.5      --    72 markers
vrf-place-2             f4b4885  vrf          placement           +81.6     0         --         --    -- / 2,439 um2
vrf-route-4             2db0418  vrf          detailed route      +31.8     0         +2.2       0     0, stopped
bankrow-signoff-5       (a)      bankrow      sign-off (whole)    +19.9     0         +3.5       0     DRC pass
bankrow-signoff-6       990bb98  bankrow      sign-off (whole)    +20.4     0         +4.4       0     DRC pass
vrf-final-2             0d1483b  vrf          GDS                 -2.9      -2.9      +10.6      0     0 / 3,296 um2
vrf-signoff-2           0d1483b  vrf          sign-off (whole)    -2.9      -2.9      +10.6      --    DRC pass
bankrow-final-7a        1efb9c6  bankrow      detailed route      +28.7     0         +3.4       0     stopped
bankrow-final-7b        e2f5c07  bankrow      setup repair        +28.7     0         +3.4       0     stopped
bankrow-signoff-7       41fdfef  bankrow      sign-off (whole)    +26.8     0         +3.4       0     DRC pass
vrf-final-3a            41fdfef  vrf          GDS                 +49.7     0         +9.3       0     0 / 3,096 um2
vrf-final-3             41fdfef  vrf          detailed route      +59.0     0         -8.9       0     stopped
vrf-signoff-3           41fdfef  vrf          sign-off (whole)    +58.0     0         -1.4       --    DRC pass
eco-1                   41fdfef  bankrow_eco  detailed route      --        --        --         --    stopped
eco-2                   6f59517  bankrow_eco  detailed route      --        --        --         --    stopped
eco-3                   8d40511  bankrow_eco  GDS, views          +38.4     0         +3.1       --    0 / 174 added
bankrow-eco-signoff-1   8d40511  bankrow_eco  sign-off (whole)    --        --        --         --    DRC pass (record)
vrf-eco-signoff-1       8d40511  vrf_eco      sign-off (whole)    --        --        --         --    see record
ir-probe-1              61dc1dc  bankrow      IR probe (by hand)  --        --        --         --    VDD 0.84%
bankrow-signoff-8       8ad8273  bankrow      sign-off (whole)    +41.6     0         +6.1       0     PASS
bankrow-release-1       f1e6343  bankrow      sign-off --release  +41.6     0         +6.1       --    PASS
vrf-trial-4             23711ff  vrf          route fix           +47.7     0         +12.0      0     stopped (memory)
vrf-final-4             0496fd7  vrf          GDS                 +46.1     0         +11.9      0     6 / 19,413 cells
vrf-signoff-4           0496fd7  vrf          sign-off (whole)    +44.5     0         +11.9      --    DRC pass
flat-vs-views-2         0496fd7  both         flat timing         +25.8     0         +7.0       --    see record
eco-4                   c195a74  bankrow_eco  detailed route      --        --        --         --    444, stopped
eco-5                   c791c7a  bankrow_eco  detailed route      --        --        --         --    444, stopped
vrf-final-5             1a2a1c0  vrf          detailed route      --        --        --         0     941, stopped
eco-6                   1a2a1c0  bankrow_eco  detailed route      --        --        --         --    489, stopped
vrf-final-6             8237bc0  vrf          GDS                 +49.7     0         +11.9      0     0 / 19,487 cells
vrf-signoff-5           8237bc0  vrf          sign-off (whole)    +52.4     0         +11.9      --    PASS
vrf-release-1           2d6727a  vrf          sign-off --release  +52.4     0         +11.9      --    PASS
vrf-checks-6            2d6727a  both         project checks      +43.2     0         +3.4       --    all pass
eco-7                   ac78694  bankrow_eco  GDS, views          +48.7     0         +5.8       0     0 / 315 changed
bankrow-eco-signoff-2   ac78694  bankrow_eco  sign-off (whole)    +44.2     0         +5.8       --    PASS
vrf-eco-signoff-2       ac78694  vrf_eco      sign-off (whole)    +52.4     0         +10.6      --    PASS
checks-eco-7            71fad1e  both         project checks      +40.9     0         +2.4       --    all pass
bankrow-eco-release-1   21faa67  bankrow_eco  sign-off --release  +44.2     0         +5.8       --    PASS
vrf-eco-release-1       9371edc  vrf_eco      sign-off --release  +52.4     0         +10.6      --    PASS
bankrow-signoff-9       f87a6a2  bankrow      sign-off (whole)    +62.8     0         +8.5       0     FAIL: ir
ir-probe-2              3227295  bankrow      grid probe          --        --        --         --    VDD 0.743%
eco-8                   ac78694  bankrow_eco  GDS, views           +71.4     0         +7.6       0     0 / 0.99%
bankrow-eco-signoff-3   014c7d9  bankrow_eco  sign-off (whole)     +63.6     0         +8.3       --    FAIL: 4 checks
vrf-final-7             cb9cd38  vrf          GDS                 +44.7     0         +11.5      0     0 markers
vrf-signoff-6           cb9cd38  vrf          sign-off (whole)    +50.5     0         +11.5      --    FAIL: levels
vrf-eco-signoff-3       014c7d9  vrf_eco      sign-off (whole)    +48.9     0         +5.5       --    FAIL: lvs, levels
flat-vs-views-3         cb9cd38  both         view comparison     --        --        --         --    budgets valid
checks-9                cb9cd38  both         project checks      +66.7     0         -2.9       --    flat hold FAIL
checks-eco-8            014c7d9  both         project checks      +71.5     0         -6.0       --    flat hold FAIL
cells-added-2           cb9cd38  both         cell count          --        --        --         --    111,312 cells
bankrow-signoff-10      90d6aea  bankrow      sign-off (whole)    +64.3     0         +8.8       0     FAIL: clocks
release-1               209828a  all          make signoff        --        --        --         --    8 of 11 steps
bankrow-final-11        209828a  bankrow      GDS, views          +53.1     0         +6.8       0     0 / 5,573 um2
bankrow-signoff-11      209828a  bankrow      sign-off (whole)    +54.6     0         +6.8       0     FAIL: stale row
bankrow-signoff-11b     3b6c599  bankrow      sign-off (whole)    +54.6     0         +6.8       0     PASS
vrf-final-8             209828a  vrf          GDS                 +41.5     0         +11.8      0     0 markers
vrf-signoff-7           3b6c599  vrf          sign-off (whole)    +41.4     0         +11.3      --    PASS
eco-9                   209828a  bankrow_eco  GDS, views           +48.4     0         +9.6       0     0 / 1.31%
bankrow-eco-signoff-4   3b6c599  bankrow_eco  sign-off (whole)    +57.0     0         +6.3       0     FAIL: 3 checks
vrf-eco-signoff-4       3b6c599  vrf_eco      sign-off (whole)    +41.4     0         +9.0       --    FAIL: levels
checks-10               3b6c599  both         project checks      +41.4     0         +5.3       --    all pass
checks-eco-9            3b6c599  both         project checks      +41.4     0         +4.0       --    all pass
flat-vs-views-4         3b6c599  both         view comparison     --        --        --         --    budgets missed
flat-vs-views-4e        f02b977  both         view comparison     --        --        --         --    budgets missed
bankrow-release-2       3b6c599  bankrow      sign-off --release  +54.6     0         +6.8       0     PASS
vrf-release-2           3b6c599  vrf          sign-off --release  +41.4     0         +11.3      --    PASS
eco-10                  4c48df4  bankrow_eco  GDS, views           +56.0     0         +9.8       0     0 / 0.78%
bankrow-eco-signoff-5   f02b977  bankrow_eco  sign-off (whole)    +56.4     0         +8.0       0     PASS
bankrow-eco-release-2   f02b977  bankrow_eco  sign-off --release  +56.4     0         +8.0       0     PASS
vrf-eco-release-2       f02b977  vrf_eco      sign-off --release  +41.4     0         +9.2       --    FAIL: lvs
checks-eco-10           f02b977  both         project checks      +41.4     0         +3.3       --    all pass
vrf-eco-signoff-5       fe1c3b9  vrf_eco      sign-off (whole)    +41.3     0         +9.2       --    PASS
views-trial-1           abd2eda  bankrow      views (by hand)     --        --        --         --    691 arcs raised
vrf-cts-trial-1         fe1c3b9  vrf          global route        +19.7     0         +6.8       0     stopped
vrf-cts-trial-2         abd2eda  vrf          global route        +22.0     0         +8.0       0     stopped
release-2               abd2eda  all          make signoff        --        --        --         --    5 pass, 1 FAIL, stopped
bankrow-final-12        abd2eda  bankrow      GDS, views          +53.1     0         +6.8       0     0 / 5,573 um2
bankrow-signoff-12      abd2eda  bankrow      sign-off (whole)    +54.6     0         +6.8       0     PASS
vrf-final-9             abd2eda  vrf          GDS                 -2.9      -2.9      +11.5      0     0 markers
vrf-signoff-8           abd2eda  vrf          sign-off (whole)    -4.1      -4.1      +11.5      --    FAIL: slack, record
eco-11                  abd2eda  bankrow_eco  GDS, views           +56.0     0         +9.8       0     0 / 0.78%
bankrow-eco-signoff-6   abd2eda  bankrow_eco  sign-off (whole)    +56.4     0         +8.0       0     PASS
vrf-final-9b            606fd49  vrf          hold fix, GDS       +14.0     0         +11.5      0     0 markers
vrf-signoff-9           606fd49  vrf          sign-off (whole)    +12.8     0         +11.5      --    PASS
vrf-eco-route-2         606fd49  vrf_eco      route against ECO   +16.8     0         +9.3       0     0 markers
vrf-eco-signoff-6       4f42d4f  vrf_eco      sign-off (whole)    +15.6     0         +9.3       --    FAIL: stale row
vrf-eco-signoff-7       5880510  vrf_eco      sign-off (whole)    +15.6     0         +9.3       --    PASS
checks-11               4f42d4f  both         project checks      +43.3     0         +5.5       --    budgets FAIL
checks-eco-11           4f42d4f  both         project checks      +43.3     0         +4.1       --    budgets FAIL
views-trial-2           (b)      bankrow      views (by hand)     --        --        --         --    1,958 arcs raised
vrf-floor-trial-1       (b)      vrf          global route        -6.9      -703.4    +4.0       0     not kept
vrf-branch-trial-1      7b03621  vrf          global route        +30.2     0         +6.4       0     kept
vrf-branch-trial-2      7b03621  vrf          detailed route      +14.6     0         +3.5       0     stopped
release-3               7b03621  all          make signoff        --        --        --         --    11 of 11 pass
bankrow-final-13        7b03621  bankrow      GDS, views          +53.1     0         +6.8       0     0 / 5,573 um2
bankrow-signoff-13      7b03621  bankrow      sign-off (whole)    +54.6     0         +6.8       0     PASS
vrf-final-10            7b03621  vrf          GDS                 +20.5     0         +4.1       0     0 markers
vrf-signoff-10          7b03621  vrf          sign-off (whole)    +16.9     0         +4.1       --    PASS
eco-12                  7b03621  bankrow_eco  GDS, views           +56.0     0         +9.8       0     0 / 0.78%
bankrow-eco-signoff-7   7b03621  bankrow_eco  sign-off (whole)    +56.4     0         +8.0       0     PASS
vrf-eco-route-3         7b03621  vrf_eco      route against ECO   +23.3     0         +4.0       0     0 markers
vrf-eco-signoff-8       7b03621  vrf_eco      sign-off (whole)    +19.7     0         +4.0       --    PASS
checks-12               7b03621  both         project checks      +43.3     0         +5.8       --    all pass
checks-eco-12           7b03621  both         project checks      +43.3     0         +3.6       --    all pass
vrf-signoff-11          7b03621  vrf          sign-off --record   +16.9     0         +4.1       --    PASS
vrf-eco-signoff-9       7b03621  vrf_eco      sign-off --record   +19.7     0         +4.0       --    PASS
power-breakdown-1       7b03621  both         power by kind       --        --        --         --    see record
cts-power-trial-1       7b03621  both         clock tree          --        --        --         --    see record
vrf-place-power-1       bf39bc3  vrf          placement           +90.8     0         --         --    -- / 2,117 um2
bankrow-power-trial-1   029c02e  bankrow      GDS, views          +44.0     0         +6.8       0     0 / (c)
power-signoff-1         029c02e  bankrow      sign-off (whole)    +41.8     0         +6.8       --    FAIL (c)
eco-power-trial-1       029c02e  bankrow_eco  ECO, views          --        --        --         --    1.01% (c)
eco-power-signoff-1     029c02e  bankrow_eco  sign-off (whole)    +41.2     0         +9.8       --    FAIL (c)
cts-power-trial-2       0438c8e  bankrow      clock tree, GR      --        --        --         --    see record
bankrow-power-trial-2   0438c8e  bankrow      detailed route      +13.8     0         -71.4      0     27, killed (d)
cts-power-trial-3       a4777b3  bankrow      clock tree, GR      +16.2     0         -25.6      0     see record
release-4               a4777b3  all          make signoff        --        --        --         --    3 pass, 3 FAIL (e)
bankrow-final-r4        a4777b3  bankrow      GDS, views          +26.6     0         +10.5      0     0 / --
signoff-bankrow-r4      a4777b3  bankrow      sign-off (whole)    +26.9     0         +10.5      --    FAIL (e)
bankrow-signoff-14      a4777b3  bankrow      sign-off (whole)    +26.9     0         +10.5      --    PASS
vrf-final-r4            a4777b3  vrf          GDS                 +7.0      0         +11.9      0     0 / --
signoff-vrf-r4          a4777b3  vrf          sign-off (whole)    -0.9      -0.9      +11.9      --    FAIL (e)
checks-13               a4777b3  both         project checks      +34.1     0         +5.8       --    all pass
eco-r4                  a4777b3  bankrow_eco  ECO, detail route   --        --        --         0     6,208, stopped
drprobe-1               a4777b3  bankrow_eco  detailed route      --        --        --         0     marker report
eco-ndr-1               951e19f  bankrow_eco  ECO, views          +31.8     0         +8.8       0     0.91% (e)
bankrow-eco-signoff-8   951e19f  bankrow_eco  sign-off (whole)    +36.6     0         +8.8       --    FAIL (e)
vrf-flavour-1           d4da1f7  vrf          hold fix, GDS       +17.3     0         +11.9      0     0 / --
vrf-signoff-12          d4da1f7  vrf          sign-off (whole)    +9.4      0         +11.9      --    PASS
checks-14               d4da1f7  both         project checks      +44.4     0         +5.8       --    all pass
cells-added-3           c86d5af  both         cell count          --        --        --         --    109,269 cells
power-breakdown-2       d4da1f7  both         power by kind       --        --        --         --    see record
bankrow-eco-frozen-1    c4e3d83  bankrow_eco  sign-off --only     --        --        --         --    FAIL (f)
bankrow-eco-signoff-9   c4e3d83  bankrow_eco  sign-off (whole)    +36.6     0         +8.8       --    PASS
vrf-eco-r4              27969f9  vrf_eco      GDS                 +17.3     0         +11.9      --    -- / --
vrf-eco-signoff-10      c4e3d83  vrf_eco      sign-off --record   +21.9     0         +11.6      --    PASS
checks-eco-14           c4e3d83  both         checks with ECO     +56.4     0         +5.9       --    all pass
release-5               1223271  all          make signoff        --        --        --         --    11 of 11 (g)
bankrow-final-r5        1223271  bankrow      GDS, views          +26.6     0         +10.5      0     0 / --
bankrow-signoff-15      1223271  bankrow      sign-off (whole)    +26.9     0         +10.5      --    PASS
vrf-final-r5            1223271  vrf          GDS                 +17.3     0         +11.9      0     0 / --
vrf-signoff-13          1223271  vrf          sign-off (whole)    +9.4      0         +11.9      --    PASS
eco-r5                  1223271  bankrow_eco  GDS, views          +31.9     0         +8.8       0     0 / 0.91%
bankrow-eco-signoff-10  1223271  bankrow_eco  sign-off (whole)    +36.7     0         +8.8       --    PASS
vrf-eco-gds-r5          1223271  vrf_eco      GDS                 +17.3     0         +11.9      --    -- / --
vrf-eco-signoff-11      1223271  vrf_eco      sign-off (whole)    +22.0     0         +11.6      --    PASS
checks-15               1223271  both         project checks      +44.4     0         +5.8       --    all pass
checks-eco-15           1223271  both         checks with ECO     +56.5     0         +5.9       --    all pass
bankrow-release-3       1223271  bankrow      sign-off --release  +26.9     0         +10.5      --    PASS
bankrow-eco-release-3   1223271  bankrow_eco  sign-off --release  +36.7     0         +8.8       --    PASS
vrf-release-3           1223271  vrf          sign-off --release  +9.4      0         +11.9      --    PASS
vrf-eco-release-3       1223271  vrf_eco      sign-off --release  +22.0     0         +11.6      --    PASS
bench-before-1          dda8a08  vrf          bench (--only)      --        --        --         --    14 of 15 (h)
bench-reset-1           a7226e6  vrf_eco      bench (--only)      --        --        --         --    PASS (h)
vrf-function-1          a7226e6  vrf          function (--only)   --        --        --         --    PASS (h)
config-reset-1          8c9afee  vrf          reset check         --        --        --         --    0 errors (h)
release-6               0d18eaf  all          make signoff        --        --        --         --    ended (i)
bankrow-signoff-16      0d18eaf  bankrow      sign-off (whole)    +26.6     0         +10.5      --    FAIL record
bankrow-record-1        6555e27  bankrow      sign-off --only     --        --        --         --    record (j)
bankrow-signoff-17      729c4aa  bankrow      sign-off (whole)    +26.9     0         +10.5      --    PASS
vrf-final-r6            6555e27  vrf          GDS                 +15.5     0         +10.9      0     0 / --
vrf-signoff-14          729c4aa  vrf          sign-off --record   +5.9      0         +10.9      --    PASS
eco-r6                  6555e27  bankrow_eco  GDS, views          +31.8     0         +8.8       0     0 / 0.91%
checks-16               495f1a8  both         project checks      +5.9      0         +2.3       --    FAIL budgets
bankrow-eco-signoff-11  495f1a8  bankrow_eco  sign-off --record   +36.7     0         +8.8       --    PASS
vrf-eco-gds-r6          495f1a8  vrf_eco      GDS                 --        --        --         --    -- / --
vrf-eco-signoff-12      495f1a8  vrf_eco      sign-off --record   +5.9      0         +6.3       --    PASS
checks-eco-16           1424dca  both         checks with ECO     +5.9      0         -1.4       --    FAIL (j)
handoff-compare-1       495f1a8  vrf          models vs flat      --        --        +16.0      --    FAIL (k)
handoff-compare-2       4c1df41  vrf          models vs flat      --        --        +13.8      --    FAIL (k)
handoff-compare-bad-1   4c1df41  vrf          models vs flat      --        --        --         --    fails (k)
eco-hold-1              a023fa2  vrf_eco      hold ECO, GDS       +15.5     0         +11.5      --    0 / 14 cells (l)
vrf-eco-signoff-13      a023fa2  vrf_eco      sign-off (whole)    +5.5      0         +11.5      --    PASS
checks-eco-17           a023fa2  both         checks with ECO     +5.5      0         +5.0       --    FAIL budgets
tree-means-1            776ba0f  vrf          clock means         --        --        --         --    see record
tree-trial-1            ec09901  vrf          repair              --        --        --         --    stopped (m)
tree-trial-2            ec09901  vrf          global route        +43.4     0         +1.1       0     -- / 18,190 cells (m)
tree-trial-2 (final)    ec09901  vrf          GDS                 +23.8     0         +11.9      0     0 / 18,295 cells (m)
tree-slack-1            ec09901  vrf          sign-off --only     +16.5     0         +11.9      --    slack PASS (m)
tree-budgets-1          ec09901  vrf          budget check        --        --        --         --    PASS (m)
release-7               e5a4be2  all          make signoff        --        --        --         --    stopped (l)
vrf-signoff-15          4387d66  vrf          sign-off --record   +16.5     0         +11.9      --    PASS (n)
eco-hold-2              4387d66  vrf_eco      hold ECO, GDS       +23.8     0         +11.5      --    0 / 13 cells (n)
checks-18               4da4d5b  both         project checks      +16.5     0         +3.1       --    PASS (n)
minlib-compare-1        4da4d5b  vrf          models vs flat      --        --        +6.4       --    FAIL (n)
minlib-load-trial-1     4da4d5b  vrf          models vs flat      --        --        +17.6      --    FAIL (n)
minlib-compare-2        a145684  vrf          models vs flat      --        --        +5.6       --    FAIL (n)
vrf-eco-signoff-14      a145684  vrf_eco      sign-off --record   +16.5     0         +11.5      --    PASS
checks-eco-18 (early)   a145684  both         checks with ECO     +16.5     0         +5.2       --    FAIL ir (n)
checks-eco-18           a145684  both         checks with ECO     +16.5     0         +5.2       --    PASS (n)
handoff-compare-3       a145684  vrf          models vs flat      --        --        +5.7       --    FAIL (n)
handoff-compare-bad-2   a145684  vrf          models vs flat      --        --        --         --    fails (n)
dr-threads-1            4387d66  vrf          detailed route      --        --        --         0     same database (n)
vrf-signoff-16          fe6018e  vrf          sign-off (whole)    +16.5     0         +11.9      --    PASS
vrf-eco-signoff-15      fe6018e  vrf_eco      sign-off (whole)    +16.5     0         +11.5      --    PASS
vrf-power-trial-1       f176802  vrf          detailed route      --        --        --         0     1,070, stopped
vrf-power-trial-2       21d85c4  vrf          detailed route      --        --        --         0     8,404, stopped
vrf-power-trial-3       8022a37  vrf          detailed route      --        --        --         0     4,736, stopped
vrf-power-trial-4       33e68ac  vrf          GDS                 +13.3     0         +2.3       0     0 / 2,616 um2
vrf-power-signoff-1     33e68ac  vrf          sign-off (whole)    +6.5      0         +2.3       --    FAIL (c)
vrf-eco-power-sign-1    33e68ac  vrf_eco      sign-off (whole)    +6.0      0         +2.8       --    FAIL (c)
======================  =======  ===========  ==================  ========  ========  =========  ====  =============

Stage figures of bankrow-final-1 come from the flow's detailed-route
report; DRC is the router's own count. vrf-cts-1 and vrf-route-1 ran with
the partition's hand-off views, with the top's scripts after commit
2c0658e still in progress; vrf-route-1 had not converged (overflow left
after 25 extra iterations) when this revision was taken.

vrf-place-2 and vrf-route-4 ran with the partition's views of
bankrow-signoff-4 in a folder of their own: vrf-place-2 is the first
placement with repeaters on nets over 100 um (4,993 buffers on 2,544 nets),
and vrf-route-4 rehearsed the top on the new grid (global route without
overflow, detailed route with no marker left, 3 slew and capacitance
misses at the first routed round's extraction, where it was stopped to
free the machine for vrf-final-2). (a) bankrow-signoff-5 ran on the flow of
commit 5cd1385 with the first version of the setup repair stage, between
commits a0ab18e and 990bb98.

(b) views-trial-2 and vrf-floor-trial-1 ran an uncommitted change of
``flow/bankrow/views.tcl`` on commit 68cea5a, which raised the views'
setup arcs to the budget maxima; it was not kept
(``release_run_3.rst``). vrf-branch-trial-2 ran the top from its repair
stage in release-2's build folder and was stopped 8 min into its detailed
route to free the machine for release-3.

(c) The power trials (``power_trial_1.rst``) ran in folders of their own.
bankrow-power-trial-1 measured 71.96 mW and failed the clock check (port
skew 66.8 ps at SS, clock slew 97.8 ps at TT); its ECO measured 72.00 mW.
The top trials ran on its views; 1 to 3 stopped in detailed routing on
M6 spacing to the closed abstract and are listed with their last
iteration's count, and 4 routed clean on three spacings of clearance.
vrf-power-signoff-1 measured 316.48 mW and failed only on levels, the
met goal's pending row and the record's figures; vrf-eco-power-sign-1, the
top with the ECO partition on the same wires, measured 316.64 mW, passed
LVS and DRC and failed on the same three. (d) Slack of its global route;
its detailed route was killed for memory after five iterations. cts-power-trial-3
ran the tree stage and global route of commit a4777b3 on bankrow-power-
trial-2's scan chain database; its figures are the final global route's.
(e) Run release-4 (``release_run_4.rst``): a clean ``make signoff`` of
commit a4777b3 with release 1.3's recorded figures, pending rows and
frozen exceptions; its partition and top sign-off steps failed on those
(and the top on -0.9 ps of setup on ``scan_in[2]``), its ECO route was
stopped on 3,999 M1 spacing markers, and the four steps after the ECO did
not run. bankrow-signoff-14 and vrf-signoff-12 signed off its partition
and its top after the flavour step with ``--record``, in folders of their
own; vrf-flavour-1 ran the top's hold fix, final and GDS stages again on
release-4's routed top.
(f) bankrow-eco-frozen-1, bankrow-eco-signoff-9, vrf-eco-r4,
vrf-eco-signoff-10 and checks-eco-14 ran in eco-ndr-1's folder on
release-4's partition with the ECO of commit 951e19f and on the top of
vrf-flavour-1. bankrow-eco-frozen-1 ran the frozen check alone with the
renewed exceptions: every item passed, and it failed only on the three
pending rows of that check, which were then removed.
(g) Run release-5 (``release_run_5.rst``): a clean ``make signoff`` of
commit 1223271, which built release 1.4. Its stage figures are the
flow's own; the ``--release`` runs ran on its databases in folders of
their own, with 2 to 4 threads beside the run's last steps.

(h) bench-before-1 ran the locked testbench with ``test=reset_touch`` on
the RTL of release 1.4 (``test=reset_touch`` failed); bench-reset-1 ran
both bench configurations on the repaired RTL, and vrf-function-1 the
lock, design, bench, coverage and mutant checks of the vrf configuration
(coverage 100%, mutants 29 of 30 and 18 of 20 control). config-reset-1 is
``make check-config-reset`` (3,000 scenarios; 479 errors on release 1.4's
RTL). (i) Run release-6 (``release_run_6.rst``): a clean ``make signoff``
of commit 0d18eaf, in the top's flow at this revision; bankrow-signoff-16
is its partition step (stage slacks shown). The run was ended with the
session; the top and the ECO were completed in its build folder (section 3
of ``release_run_6.rst``).
(j) bankrow-record-1 ran the exceptions and constrained checks with
``--record`` on release-6's partition. vrf-final-r6 and eco-r6 are the top
and the ECO completed in release-6's folder from a clone of 6555e27; their
stages before detailed routing ran in release-6 on 0d18eaf. checks-16 is
``make checks`` on those databases; its Hold column is flat hold at FF.
(k) The comparison of the top's models with flat timing, ``make
handoff-vrf-compare``. The Hold column is the largest amount by which a
model's hold slack exceeds flat timing's, at an output. handoff-compare-1
ran the comparison before commit 4c1df41 on the plain models of 495f1a8;
handoff-compare-bad-1 is ``make handoff-vrf-compare-bad``, on models with
the derate taken back out, which must fail.
(l) eco-hold-1 is ``make vrf-eco vrf-eco-gds`` in release-6's folder on
vrf-final-r6 and eco-r6 (``vrf_eco_hold.rst``); its figures are the flow's
on the ECO partition's views, and the DRC column gives the router's
markers and the cells added. checks-eco-17 is ``make checks-eco`` on it,
its Hold column flat hold at FF. Run release-7 is a ``make signoff`` of a
fresh clone of e5a4be2 with an empty build folder, started at 15:17 on the
day of eco-hold-1 and stopped at 18:50 in its partition's detailed route
(first repair round), since it could not end within the session. Its
detailed placement differs from release-6's on a byte-equal input (8,326
instances mirrored against 8,325).
(m) tree-trial-1 ran commit ec09901 with an uncommitted change of the
tree stage's target (``vrf_tree_means.rst``, section 4) and was stopped
in its repair stage. tree-trial-2 ran commit ec09901 with
``tree_trial_2.patch`` to global route, in a folder of its own from
vrf-final-r6's scan database, and on to GDS with its detailed route on 14
threads; tree-slack-1 is ``signoff run signoff/vrf.toml --only slack`` on
it, and tree-budgets-1 ``make check-budgets`` with that run's constraints.
(n) After commit 4387d66 put the trial's changes into the flow, every
stamp of tree-trial-2's top matched the head's files, and that top was
taken as the head's in a new build folder with copies of release-6's
partition, ECO partition and their sign-off runs (``vrf_tree_adopted.rst``).
vrf-signoff-15, eco-hold-2, vrf-eco-signoff-14, checks-18, checks-eco-18
and handoff-compare-3 ran there; their Hold columns are as in (l), and
for the comparisons the largest amount by which a model reads more slack
than flat timing, at setup or hold. minlib-compare-1 and -2 and
minlib-load-trial-1 ran ``flow/vrf/views.tcl`` and the comparison in
scratch folders on release-6's top and hand-off files; the load trial
left out the outputs' loads as well and was not kept. checks-eco-18
(early) started before vrf-eco-signoff-14 had written its report, so its
IR split could not run and failed; checks-eco-18 ran after it.
handoff-compare-bad-2 is ``make handoff-vrf-compare-bad`` on the head's
top. dr-threads-1 ran
the top's detailed route stage on 8 threads from tree-trial-2's global
route and gave the database of its route on 14 byte for byte.

vrf-place-1 used a partition abstract made from the partition's clock-tree
database for the top's own trial, since the hand-off views did not exist
yet; its figures are estimates.

2. Records
==========

* ``trial_synthesis.rst``: counts of both levels against the plan.
* ``bankrow_global_route.rst``: the partition's global route under the M6
  reservation (design review finding R5).
* ``bankrow_signoff_1.rst``: the first whole sign-off run of the partition.
* ``bankrow_signoff_2.rst``: the second, after its fixes.
* ``bankrow_signoff_3.rst``: the third, with power and IR measured.
* ``bankrow_signoff_4.rst``: the fourth, with IR met and three slew misses.
* ``vrf_route_3.rst``: the first routed top on the new floorplan, its
  hold misses from the register clock tree, and the stopped repair round.
* ``vrf_signoff_1.rst``: the first whole sign-off of the top, the project's
  checks on both levels' final netlists, and the clk to axi_clk crossings.
* ``vrf_global_route.rst``: the top's global route, the probes that set the
  spine's width and the control strip, and the first detailed route.
* ``cells_added.rst``: the cells added after synthesis at both levels, by
  kind, with proposals that would avoid some of them.
* ``flat_vs_views.rst``: worst slack by partition port class and placement,
  timed with the partition's views and flat (flat-vs-views-1).
* ``vrf_grid_ir.rst``: the top grid derived from the current, and its drop
  measured on the routed top of vrf-final-1 (vrf-grid-ir-1).
* ``eco_bench.rst``: the bench of the bypass ECO on the frozen and the
  patched RTL.
* ``vrf_signoff_2.rst``: the second whole sign-off of the top, with its
  fixes, the one setup miss on a key path, and the project's checks.
* ``bankrow_eco_dev.rst``: the ECO script on a copy of the partition of
  bankrow-signoff-4.
* ``bankrow_signoff_5.rst``: the fifth and sixth partition sign-offs, with
  their slew fixes, the regression of the far-register buffer and the IR
  drop.
* ``bankrow_signoff_7.rst``: the seventh partition sign-off, with the
  clock fixed and the IR drop moved to row ends beside two macros, and its
  two stopped attempts.
* ``vrf_signoff_3.rst``: the third top run, with the partition copies of
  the keys and the trees balanced to the partition's mean register
  latency, placed on the views of bankrow-signoff-6 and signed off with
  those of bankrow-signoff-7.
* ``bankrow_eco.rst``: the bypass ECO on the routed partition of
  bankrow-signoff-7, its router stops, size, sign-off and the top with it;
  the ECO on bankrow-signoff-8 (eco-4 to eco-7) and its sign-off at both
  levels (sections 7 to 9).
* ``bankrow_ir_probe.rst``: the partition's IR drop at row ends beside the
  macros, and the probe of the macro grid without a halo (ir-probe-1).
* ``vrf_clock_slew.rst``: the top's clock slew misses of vrf-signoff-3 and
  the probes of the clock tree that chose a buffer for far register groups.
* ``bankrow_signoff_8.rst``: the eighth partition sign-off, the first
  whole run with ``SIGNOFF PASS``.
* ``vrf_signoff_4.rst``: the fourth top run, the first placed, routed and
  signed off on the same partition views, with the clock slew and hold
  closed and three router markers left at a partition edge.
* ``vrf_signoff_5.rst``: the fifth top run, with M7 closed over the
  partitions' bank halves, the first top with ``SIGNOFF PASS``, and the
  stopped run with M6 blockages in the edge strips (vrf-final-5).
* ``bankrow_signoff_9.rst``: the ninth and tenth partition runs, with the
  budgets, the chain by gated clock and the grid fix that ir-probe-2
  measured.
* ``vrf_signoff_6.rst``: the top on the budgeted partition, with its clock
  tree balanced at SS and FF (vrf-final-7, vrf-signoff-6).
* ``release_run_1.rst``: the first ``make signoff`` from a clean checkout
  (release-1), its sign-off runs, the flat timing check's port references,
  and the ECO that keeps the clock nets' wires (eco-10).
* ``release_run_2.rst``: the top's tree rule and the views' hold floors
  that hold the partition budgets, their trials on release-1's databases,
  the top routed again against the ECO partition, and the second
  ``make signoff`` from a clean checkout (release-2).
* ``release_run_3.rst``: the top's hold delay on the partition branches,
  its trials on release 1.2's tree, and the third ``make signoff`` from a
  clean checkout (release-3), in which every step passed.
* ``power_breakdown_1.rst``: the power of release 1.3 by kind of cell and
  net at both levels, the candidates measured on its databases, the plan,
  and the hold margins that fell in release 1.3 traced.
* ``power_trial_1.rst``: the partition rebuilt with the first power
  changes, its clock check misses, the clock tree trials that followed,
  the top trials on the closed M6 abstract and the ECO on the trial.
* ``release_run_4.rst``: the first clean ``make signoff`` of the power
  changes (release-4), the flavour step and the ECO's clock rule that
  followed it, and the ECO partition's frozen exceptions renewed.
* ``power_breakdown_2.rst``: the power of release-4's levels (which
  release 1.4 repeats) by kind of cell and net against release 1.3.
* ``release_run_5.rst``: the fifth ``make signoff`` from a clean checkout
  (release-5), which built release 1.4 with every step passed.
* ``release_run_6.rst``: the reset decision of the configuration
  registers and three checks that were weaker than stated, and the
  ``make signoff`` that builds them (release-6).
* ``vrf_eco_hold.rst``: the top with the ECO partition missing flat hold,
  and the hold ECO on the top's routed database that flat timing drives
  (eco-hold-1, vrf-eco-signoff-13, checks-eco-17).
* ``vrf_tree_adopted.rst``: the top laid out with the lowered tree target
  taken as the head's, its sign-off, ECO, checks and hand-off models
  (vrf-signoff-15, eco-hold-2, vrf-eco-signoff-14, checks-18,
  checks-eco-18, handoff-compare-3).
* ``vrf_tree_means.rst``: the top's register trees against the partitions'
  at the tree stage, at global route and after extraction (tree-means-1),
  the cause of the lane budget miss.
