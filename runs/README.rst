=========
Run table
=========

Each row is one run that decided something. Setup slack is at the slow
corner (1.08 V, 125 C) and hold slack at the fast corner, with 5% OCV and
300 ps setup uncertainty; before the clock tree they use ideal clocks.
runs/signoff.csv holds the recorded figures of the last whole sign-off run,
written by the sign-off command. Area is the standard-cell area reported by
the run. A dash marks a figure that the stage does not produce. Each run has a
short record beside this file. The compact runs before compact-4 used
commit 1cb10f4's scripts with the settings that their records give.

==============  =======  ===============  ========  ========  ======  ========  ===  ==========  ======================
Run             Commit   Stage reached    WNS (ns)  TNS (ns)  Hold    Overflow  DRC  Area (um2)  Record
==============  =======  ===============  ========  ========  ======  ========  ===  ==========  ======================
synth-0         587ff27  synthesis        --        --        --      --        --   --          ``synth-0.rst``
bench-1         587ff27  RTL bench        --        --        --      --        --   --          ``bench-1.rst``
place-1         8bf0e75  placement        +1.42     0.00      +0.39   28 (est)  --   480,000     ``place-1.rst``
mutants-1       479bb2b  RTL bench        --        --        --      --        --   --          ``mutants-1.rst``
route-1         e3192af  sign-off         +1.357    0.00      +0.023  0         0    612,696     ``route-1.rst``
route-2         d2a6a28  sign-off         +1.327    0.00      +0.054  0         0    613,674     ``route-2.rst``
bench-2         a926219  RTL bench        --        --        --      --        --   --          ``bench-2.rst``
views-1         f2680c2  hand-off views   +1.343    0.00      +0.074  --        --   --          ``views-1.rst``
mutants-2       a0a172b  RTL bench        --        --        --      --        --   --          ``mutants-2.rst``
guard-1         d5016d9  rev. B bench     --        --        --      --        --   --          ``guard-1.rst``
skew-1          927c993  detailed route   met       0.00      --      0         --   --          ``skew-1.rst``
skew-2          7ba9a88  detailed route   met       0.00      --      0         --   --          ``skew-2.rst``
skew-3          7ba9a88  detailed route   met       0.00      --      0         --   --          ``skew-3.rst``
route-3         ec49df6  sign-off         +1.306    0.00      +0.044  0         0    609,515     ``route-3.rst``
bench-3         e6465b3  RTL bench        --        --        --      --        --   --          ``bench-3.rst``
ecochk-1        1c867e9  ECO checks       --        --        --      --        --   --          ``ecochk-1.rst``
release-1       37d8815  sign-off         +1.306    0.00      +0.044  0         0    609,515     ``release-1.rst``
release-1       5fca4b4  ECO stage        --        --        --      --        --   --          ``release-1.rst``
eco-1           388efb5  rev. B ECO       -0.812    -5.371    +0.054  --        --   618,064     ``eco-1.rst``
views-2         ebd8100  rev. B views     -0.073    -0.073    +0.075  --        --   --          ``views-2.rst``
size-1          c8f8ede  rev. B ECO       +0.300    0.00      +0.053  --        --   --          ``size-1.rst``
eco-2           6578880  rev. B ECO       --        --        --      --        --   --          ``eco-2.rst``
release-2       5d89f2f  sign-off         +1.306    0.00      +0.044  0         0    609,515     ``release-2.rst``
release-2       5192d83  sign-off, B      +0.368    0.00      +0.044  0         0    612,868     ``release-2.rst``
tests-1         03d2c1b  RTL bench        --        --        --      --        --   --          ``tests-1.rst``
count-1         692aaa5  ECO count        --        --        --      --        --   --          ``count-1.rst``
eco-3           f56292a  rev. B ECO       +0.218    0.00      +0.043  --        --   611,685     ``eco-3.rst``
release-3       f56292a  sign-off         +1.306    0.00      +0.044  0         0    609,515     ``release-3.rst``
release-3       f56292a  sign-off, B      +0.218    0.00      +0.043  0         0    611,685     ``release-3.rst``
eco-4           a036b69  rev. B ECO       +0.232    0.00      +0.044  --        --   611,545     ``eco-4.rst``
release-4       2bec69c  sign-off         +1.306    0.00      +0.044  0         0    609,515     ``release-4.rst``
release-4       2bec69c  sign-off, B      +0.232    0.00      +0.044  0         0    611,545     ``release-4.rst``
eco-5           08f7ac2  rev. B spares    +0.165    0.00      +0.076  --        --   625,455     ``eco-5.rst``
spares-1        08f7ac2  sign-off         +1.281    0.00      +0.076  0         0    625,455     ``spares-1.rst``
spares-1        08f7ac2  sign-off, B      +0.165    0.00      +0.076  0         0    625,455     ``spares-1.rst``
release-5       ecd8eda  sign-off         +1.281    0.00      +0.076  0         0    625,455     ``release-5.rst``
release-5       ecd8eda  sign-off, B      +0.165    0.00      +0.076  0         0    625,455     ``release-5.rst``
gating-tests-1  4934f3b  RTL bench        --        --        --      --        --   --          ``gating-tests-1.rst``
gating-tests-1  cf22c1e  RTL bench        --        --        --      --        --   --          ``gating-tests-1.rst``
power-1         59eee71  power breakdown  --        --        --      --        --   --          ``power-1.rst``
corr-1          45e0c2f  sign-off slack   +1.315    0.00      +0.075  --        --   622,760     ``corr-1.rst``
corr-1          45e0c2f  slack, B         -0.652    --        +0.075  --        --   --          ``corr-1.rst``
margin-1        4934f3b  GDS, margin 0    +1.27     0.00      --      --        --   620,229     ``margin-1.rst``
margin-1        45e0c2f  GDS, margin 0    +1.29     0.00      --      --        --   620,841     ``margin-1.rst``
margin-1        45e0c2f  sign-off slack   +1.031    0.00      +0.080  --        --   623,036     ``margin-1.rst``
place-2         45e0c2f  sign-off slack   +0.782    0.00      +0.065  --        --   622,439     ``place-2.rst``
place-2         45e0c2f  slack, B         -1.556    --        +0.068  --        --   --          ``place-2.rst``
place-2         45e0c2f  sign-off slack   +1.379    0.00      +0.058  --        --   622,827     ``place-2.rst``
place-2         45e0c2f  slack, B         -2.317    --        +0.058  --        --   --          ``place-2.rst``
corr-1          1ef0b30  sign-off slack   +1.281    0.00      +0.076  --        --   625,455     ``corr-1.rst``
corr-1          1ef0b30  slack, B         +0.154    0.00      +0.077  --        --   625,455     ``corr-1.rst``
gating-2        4b482f1  sign-off         +1.299    0.00      +0.030  0         0    627,581     ``gating-2.rst``
gating-2        4b482f1  sign-off, B      -0.377    -0.737    +0.031  0         0    627,581     ``gating-2.rst``
gating-1        00ee8f2  sign-off         +1.357    0.00      +0.028  0         0    617,429     ``gating-1.rst``
release-6       74f8027  sign-off         +1.299    0.00      +0.030  0         0    627,581     ``release-6.rst``
release-6       74f8027  sign-off, B      -0.432    -0.829    +0.031  0         0    627,581     ``release-6.rst``
rev-b-1         8d0ecae  slack, B         +0.137    0.00      +0.030  --        --   --          ``rev-b-1.rst``
rev-b-1         00169bf  slack, B         +0.142    0.00      +0.030  --        --   --          ``rev-b-1.rst``
release-7       00169bf  sign-off         +1.299    0.00      +0.030  0         0    627,583     ``release-7.rst``
release-7       00169bf  sign-off, B      +0.142    0.00      +0.030  0         0    627,583     ``release-7.rst``
mutants-3       9330a1c  RTL bench        --        --        --      --        --   --          ``mutants-3.rst``
skew-4          7a3a611  clock check      --        --        --      --        --   --          ``skew-4.rst``
mutants-4       4b11d44  grade RTL bench  --        --        --      --        --   --          ``mutants-4.rst``
grade-1         4b11d44  sign-off, 125    +0.304    0.00      +0.058  0         0    631,160     ``grade-1.rst``
grade-2         4b11d44  sign-off, 125    +0.326    0.00      +0.071  0         0    631,086     ``grade-2.rst``
grade-3         4b388ee  sign-off, 125    +0.161    0.00      +0.058  0         0    624,610     ``grade-3.rst``
release-8       226e6d0  sign-off         +1.299    0.00      +0.030  0         0    627,583     ``release-8.rst``
release-8       226e6d0  sign-off, B      +0.142    0.00      +0.030  0         0    627,583     ``release-8.rst``
release-8       226e6d0  sign-off, 125    +0.161    0.00      +0.058  0         0    624,614     ``release-8.rst``
floorplan-1     68116d0  floorplan check  --        --        --      --        --   --          ``floorplan-1.rst``
wait-1          5df2c8d  GDS, 125 trial   +0.205    0.00      +0.057  0         0    --          ``wait-1.rst``
skew-5          35258a7  sign-off         +1.299    0.00      +0.041  0         0    627,720     ``skew-5.rst``
skew-6          35258a7  sign-off timing  +1.267    0.00      +0.068  --        --   --          ``skew-6.rst``
release-9       35258a7  sign-off         +1.299    0.00      +0.041  0         0    627,719     ``release-9.rst``
release-9       35258a7  sign-off, B      +0.135    0.00      +0.041  0         0    627,719     ``release-9.rst``
release-9       35258a7  sign-off, 125    +0.161    0.00      +0.058  0         0    624,614     ``release-9.rst``
compact-1       1cb10f4  clock check      met       0.00      --      0         --   --          ``compact-1.rst``
compact-2       1cb10f4  sign-off, part   +1.318    0.00      --      0         --   --          ``compact-2.rst``
compact-3       1cb10f4  clock check      --        --        --      0         --   --          ``compact-3.rst``
compact-4       1cb10f4  sign-off         +1.278    0.00      +0.072  0         0    614,073     ``compact-4.rst``
build-1         1cb10f4  make checks      --        --        --      --        --   --          ``build-1.rst``
release-10      448fbe3  sign-off         +1.299    0.00      +0.041  0         0    627,719     ``release-10.rst``
release-10      448fbe3  sign-off, B      +0.135    0.00      +0.041  0         0    627,719     ``release-10.rst``
release-10      448fbe3  sign-off, 125    +0.161    0.00      +0.058  0         0    624,614     ``release-10.rst``
release-10      448fbe3  sign-off, comp.  +1.278    0.00      +0.072  0         0    614,073     ``release-10.rst``
params-1        f74598b  RTL bench        --        --        --      --        --   --          ``params-1.rst``
regfix-1        f74598b  RTL bench        --        --        --      --        --   --          ``regfix-1.rst``
regfix-2        24e9c0b  clock check      --        --        --      --        --   --          ``regfix-2.rst``
regfix-3        24e9c0b  sign-off         --        --        --      --        --   --          ``regfix-3.rst``
regfix-4        c66c31f  rev. B ECO       +0.028    0.00      +0.082  --        --   626,117     ``regfix-4.rst``
release-11      d530027  sign-off         +1.356    0.00      +0.082  0         0    626,117     ``release-11.rst``
release-11      d530027  sign-off, B      +0.028    0.00      +0.082  0         0    626,117     ``release-11.rst``
release-11      d530027  sign-off, 125    +0.085    0.00      +0.056  0         0    627,821     ``release-11.rst``
release-11      d530027  sign-off, comp.  +1.311    0.00      +0.041  0         0    618,395     ``release-11.rst``
==============  =======  ===============  ========  ========  ======  ========  ===  ==========  ======================
