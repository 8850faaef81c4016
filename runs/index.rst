..
   ===========================================================================
   index.rst: table of implementation runs
   ===========================================================================

==============
CLEAT-TF runs
==============

Each run that decided something has a record beside this table. Slack is at
the slow corner with 5% derates and 0.21 ns of setup uncertainty, and hold
before the clock tree is with ideal clocks. Area is the standard-cell area
without the macros. A dash means that the stage was not reached. The top's
WNS counts every endpoint, including the tiles' pins. Its own registers stood
at -0.519, -0.217 and -0.406 ns in runs 3, 4 and 5 (records in
top_place_2_5.rst). Run 3 used the hooks of commit f545009 without the
removal of rebuffer chains. A star marks a run made from the named commit
with the change that the next commit holds, or with a setting given on the
command line, as its record says. DRC is the detailed router's violation count in a final
or drt row, the markers of the kit's DRC deck in a sign-off row, and the
nets that the strict antenna check reports in a gds row.

=================  ======  =========  ========  =========  ========  =======  ============  ========
Run                Stage   WNS (ns)   TNS (ns)  Hold (ns)  Overflow  DRC      Area (um2)    Commit
=================  ======  =========  ========  =========  ========  =======  ============  ========
tile-place-1       place   -0.072     -0.66     -0.53      -         -        561,136       14866d9
tile-place-2       place   +0.071     0.00      -0.55      -         -        562,029       4b25a67
tile-route-1       cts     -0.023     -0.03     +0.050     -         -        639,918       41e3d4c
tile-route-1       grt     -0.027     -0.05     +0.052     0         -        647,961       41e3d4c
tile-route-1       final   -0.012     -0.01     +0.029     0         0        648,298       41e3d4c
tile-route-1       sign    -0.033     -0.03     +0.029     -         0        648,300       41e3d4c
tile-signoff-2     sign    -0.033     -0.03     +0.029     -         0        648,300       e611ccc
top-place-1        place   -0.470     -5.78     -3.311     -         -        -             d64c25f
top-place-3        place   -3.374     -14.26    -3.312     -         -        -             f545009*
top-place-4        place   -3.384     -14.01    -3.311     -         -        -             f545009
top-place-5        place   -0.406     -0.41     -0.680     -         -        -             e969611
top-place-7        place   -          -         -          -         -        -             989f336
top-place-8        place   -0.025     -0.03     -0.679     -         -        606,353       faedae5
top-cts-1          cts     -          -         -          -         -        -             faedae5
top-cts-2          cts     -          -         -          -         -        -             faedae5*
top-place-9        place   +0.015     0.00      -0.662     -         -        608,989       2e5aa4a*
top-cts-3          cts     -          -         -          -         -        -             2e5aa4a*
top-place-10       place   -0.072     -0.15     -0.647     -         -        592,726       2e5aa4a*
top-cts-4          cts     -          -         -          -         -        -             2e5aa4a*
top-place-11       place   -0.029     -0.04     -0.658     -         -        596,647       2e5aa4a
top-cts-5          cts     -9.547     -21983.4  -0.875     -         -        -             2e5aa4a
top-cts-6          cts     -10.114    -22874.9  -0.917     -         -        -             2e5aa4a
top-cts-7          cts     -10.392    -16654.6  -0.781     -         -        -             2e5aa4a
top-place-12       place   +0.536     0.00      -0.660     -         -        589,889       1446cc4
top-cts-8          cts     -6.668     -30194.8  -1.133     -         -        -             1446cc4
top-cts-9          cts     -2.517     -112.31   -1.096     -         -        -             1446cc4*
top-cts-10         cts     -0.878     -2.40     -0.918     -         -        -             1446cc4*
top-cts-11         cts     -4.364     -103.81   +0.043     -         -        -             ef6d2b9*
top-cts-12         cts     -1.114     -22.29    +0.050     -         -        -             ef6d2b9*
top-grt-1          grt     -          -         -          47,956    -        -             ef6d2b9*
top-grt-2          grt     -          -         -          46,210    -        -             ef6d2b9*
top-grt-3          grt     -          -         -          36,070    -        -             ef6d2b9*
top-place-13       place   +0.388     0.00      -          -         -        -             71c1923*
top-cts-13         cts     -0.753     -10.78    +0.050     -         -        -             71c1923*
top-grt-4          grt     -          -         -          43,577    -        -             71c1923*
top-place-14       place   +0.406     0.00      -          -         -        -             a25befb*
top-cts-14         cts     -0.294     -2.18     +0.050     -         -        -             a25befb*
top-grt-5          grt     -          -         -          38,555    -        -             a25befb*
top-place-15       place   +0.536     0.00      -          -         -        -             a25befb*
top-cts-15         cts     -1.247     -30.20    +0.051     -         -        -             a25befb*
top-grt-6          grt     -          -         -          46,392    -        -             a25befb*
top-cts-16         cts     -1.247     -30.20    +0.051     -         -        -             bb734fb
top-grt-7          grt     -          -         -          29,365    -        -             598ea27*
top-grt-8          grt     -          -         -          50,302    -        -             598ea27*
top-grt-9          grt     -          -         -          77,907    -        -             598ea27*
top-route-2        final   -5.740     -1390.28  -0.652     -         210,483  -             9a3c65a*
top-full-1         sign    -5.818     -         -0.626     -         28,269   -             23ab90e
tile-eco-1         eco     +0.115     0.00      +0.052     -         0        648,721       d50bc81
tile-eco-1         sign    +0.084     0.00      +0.047     -         0        648,721       fe721be
top-full-3         sign    -5.818     -         -0.626     -         28,269   -             a979a19
tile-full-3        sign    +0.084     0.00      +0.047     -         0        648,721       e9035f7
tile-place-3       place   -0.27      -0.27     -          -         -        703,043       2b34a8b
tile-route-2       cts     -0.040     -0.34     +0.041     -         -        -             2b34a8b
tile-route-2       grt     -0.004     -0.01     +0.049     0         -        -             2b34a8b
tile-place-4       place   -0.26      -4.26     -          -         -        703,166       72e159b
tile-route-3       cts     -0.466     -1.28     +0.048     -         -        -             72e159b
tile-route-3       grt     -0.066     -0.22     +0.049     0         -        -             72e159b
top-place-16       place   -          -         -          -         -        -             c338bab*
top-place-17       place   -1.20      -11.70    -          5         -        -             c338bab*
top-place-18       place   -1.29      -15.39    -          14        -        -             c338bab*
top-place-19       place   -1.29      -13.73    -          0         -        179,237       72e159b*
top-place-20       place   +0.22      0.00      -          0         -        -             72e159b
top-cts-17         cts     +0.214     0.00      +0.050     -         -        -             1487a84*
top-cts-18         cts     +0.214     0.00      +0.050     -         -        -             1487a84*
top-cts-19         cts     +0.217     0.00      +0.051     -         -        -             a4ff24c*
top-grt-10         grt     -          -         -          -         -        -             a4ff24c*
top-grt-11         grt     -          -         -          -         -        -             a4ff24c*
top-grt-12         grt     -0.002     -0.00     -0.525     0         -        -             a4ff24c*
top-cts-20         cts     +0.217     0.00      +0.050     -         -        -             4cd2b18
top-grt-13         grt     +0.275     0.00      -0.343     0         -        -             4cd2b18
top-route-4        drt     -          -         -          -         3,638    -             4cd2b18
top-place-21       place   +0.04      0.00      -          -         -        -             57e386e
top-cts-21         cts     +0.040     0.00      +0.052     -         -        -             57e386e
top-grt-14         grt     +0.413     0.00      -0.388     0         -        -             57e386e
top-route-5        drt     -          -         -          -         1,720    -             57e386e
tile-route-3       final   -1.349     -112.02   -0.021     0         0        -             72e159b
tile-eco-2         eco     -          -         -          -         -        -             a1c4fc3
tile-eco-3         eco     -          -         -          -         -        -             bc37a90
tile-eco-4         eco     -0.592     -16.67    +0.044     -         -        -             94ce0c7
tile-full-4        sign    -0.624     -19.49    +0.044     -         0        -             62e0db3
top-route-6        final   -0.133     -0.14     -0.134     0         2,215    -             f779f5c
top-full-4         sign    -          -         -0.425     -         -        -             62e0db3
top-flat-2         flat    -0.591     -         -0.263     -         -        -             62e0db3
top-place-22       place   +0.76      0.00      -0.914     -         -        -             7e1ad8f*
top-probe-7        probe   -          -         -          166       -        -             7e1ad8f*
top-cts-22         cts     +0.030     0.00      +0.050     -         -        -             173e8ae*
top-grt-15         grt     -          -         -          26        -        -             173e8ae*
top-grt-18         grt     -0.085     -0.09     -0.506     0         -        -             ed4c4b6
top-route-7        drt     -          -         -          -         688      -             ed4c4b6
top-route-8        drt     -          -         -          -         758      -             ed4c4b6*
top-grt-19         grt     -          -         -          75        -        -             ed4c4b6*
top-route-7        final   -0.728     -1.58     -0.765     0         688      -             ed4c4b6
tile-route-4       cts     +0.132     0.00      +0.048     -         -        -             173e8ae*
tile-route-4       grt     +0.273     0.00      +0.046     0         -        -             173e8ae*
tile-route-4       final   -1.027     -18.12    -0.006     0         0        -             173e8ae*
tile-eco-5         eco     +0.031     0.00      +0.044     -         0        -             3d86973
tile-full-5        sign    -0.005     -0.00     +0.044     -         43,062   -             3d86973
top-eco-3          eco     -4.530     -214.73   -0.015     -         2,036    -             3d86973
top-full-5         sign    -0.616     -         -0.661     -         -        -             ed4c4b6
top-flat-3         flat    -0.299     -         -0.753     -         -        -             3d86973
tile-eco-6         eco     +0.088     0.00      +0.044     -         0        -             3d86973*
tile-full-6        sign    +0.052     0.00      +0.044     -         0        -             3d86973*
top-flat-4         flat    -0.299     -         -0.753     -         -        -             3d86973*
tile-eco-8         eco     +0.163     0.00      +0.044     -         0        -             3d86973*
tile-full-8        sign    +0.124     0.00      +0.048     -         0        -             a40df98
top-route-9        drt     -          -         -          -         406      -             ed4c4b6*
top-place-23       place   -          -         -          -         -        -             330e75c*
top-cts-23         cts     +0.413     0.00      +0.050     -         -        -             330e75c*
top-grt-20         grt     -          -         -          75        -        -             330e75c*
top-grt-21         grt     -          -         -          17        -        -             330e75c*
top-grt-22         grt     -          -         -          34        -        -             330e75c*
top-grt-23         grt     -          -         -          0         -        -             330e75c*
top-grt-24         grt     -          -         -          17        -        -             330e75c*
top-route-10       drt     -          -         -          -         0        -             330e75c*
top-cts-24         cts     +0.471     0.00      +0.050     -         -        -             330e75c*
top-cts-25         cts     +0.506     0.00      +0.051     -         -        -             330e75c*
top-grt-25         grt     -          -         -          -         -        -             330e75c*
top-grt-26         grt     -          -         -          -         -        -             330e75c*
top-grt-27         grt     +0.133     0.00      -0.005     0         -        -             330e75c*
top-route-11       final   -1.356     -9.71     -0.273     0         0        285,251       330e75c*
top-full-6         sign    -1.280     -         -0.394     -         -        285,251       330e75c*
top-place-25       place   -          -         -          -         -        -             330e75c*
top-cts-26         cts     -0.275     -4.31     +0.052     -         -        -             330e75c*
top-place-26       place   -          -         -          -         -        -             330e75c*
top-cts-27         cts     +0.348     0.00      +0.051     -         -        -             330e75c*
top-cts-28         cts     +0.346     0.00      +0.055     -         -        -             330e75c*
top-place-27       place   -          -         -          -         -        -             330e75c*
top-cts-29         cts     -          -         -          -         -        -             330e75c*
top-grt-28         grt     -          -         -          0         -        -             330e75c*
top-route-12       drt     -          -         -          -         0        -             330e75c*
top-eco-4          eco     -          -         -          -         -        -             330e75c*
tile-route-5       final   -1.027     -18.12    -0.006     0         0        -             88b588c
top-place-28       place   -          -         -          -         -        -             88b588c
top-cts-30         cts     +0.045     0.00      +0.051     -         -        -             f4446ca
top-grt-29         grt     +0.030     0.00      +0.048     0         -        -             f4446ca
top-route-13       final   -0.871     -8.75     -0.044     0         1        -             f4446ca
top-eco-5          eco     -          -         -          -         75       -             035a603
top-cts-31         cts     +0.045     0.00      +0.051     -         -        -             9e4855c
top-grt-30         grt     +0.224     0.00      -0.018     0         -        -             9e4855c
top-route-14       final   -0.888     -10.59    -0.030     0         0        -             9e4855c
top-eco-6          eco     -          -         -          -         -        -             9e4855c
top-eco-7          eco     -2.729     -119.37   +0.051     -         -        -             054666d
top-eco-8          eco     -0.060     -0.13     +0.054     -         2        -             0340f8c
top-eco-9          final   +0.168     0.00      +0.053     -         0        286,840       30d3682*
top-full-7         sign    -          -         -          -         -        -             7b26457*
top-full-8         sign    +0.162     -         +0.043     -         -        286,840       30d3682*
tile-eco-9         eco     +0.163     0.00      +0.044     -         0        -             88b588c
tile-full-9        sign    +0.124     0.00      +0.048     -         0        -             88b588c
top-drc-8          sign    -          -         -          -         2,755    -             30d3682*
top-flat-5         flat    -0.094     -         +0.044     -         -        -             99951aa
top-place-29       place   +0.775     0.00      -0.916     -         -        -             3f8afdb
top-cts-32         cts     +0.512     0.00      +0.050     -         -        -             3f8afdb
top-grt-31         grt     +0.485     0.00      +0.050     0         -        -             3f8afdb
top-route-15       final   -0.970     -3.29     -0.088     0         0        -             3f8afdb
tile-route-6       drt     -          -         -          -         0        -             3f8afdb*
top-eco-10         eco     -1.066     -2.16     +0.035     -         -        -             79a6efe
top-eco-11         final   +0.071     0.00      +0.020     -         0        286,920       3ea11bc
top-full-9         sign    +0.156     -         +0.028     -         -        286,920       3ea11bc
top-drc-9          sign    -          -         -          -         611      -             3ea11bc
top-flat-6         flat    -0.661     -         +0.038     -         -        -             3ea11bc
top-eco-12         final   +0.468     0.00      +0.017     -         0        290,980       18196fa*
top-full-10        sign    +0.489     -         +0.028     -         -        290,980       18196fa*
top-drc-10         sign    -          -         -          -         622      -             18196fa*
top-flat-7         flat    -0.312     -         +0.038     -         -        -             18196fa*
top-eco-13         final   +0.468     0.00      +0.017     -         0        291,030       45d862d*
top-full-11        sign    +0.489     -         +0.028     -         -        291,030       45d862d*
top-drc-11         sign    -          -         -          -         618      -             45d862d*
top-flat-8         flat    -0.312     -         +0.038     -         -        -             45d862d*
tile-drc-10        sign    -          -         -          -         0        -             52621aa*
top-drc-12         sign    -          -         -          -         2,048    -             3d7a7fd*
top-place-30       place   -          -         -          -         -        -             52621aa*
top-place-31       place   +0.775     0.00      -0.916     -         -        -             52621aa
top-eco-14         final   +0.66      0.00      -          -         0        -             52621aa*
tile-route-7       drt     -          -         -          -         0        -             456113f
tile-full-10       sign    +0.124     0.00      +0.048     -         0        830,870       7e6edcf
tile-release-1     sign    +0.124     0.00      +0.048     -         0        830,870       7e6edcf
top-cts-33         cts     +0.38      0.00      -          -         -        -             52621aa
top-grt-32         grt     +0.44      0.00      -          0         -        -             52621aa
top-route-16       final   -0.57      -0.66     -          0         0        -             52621aa
top-eco-15         final   +0.88      0.00      -          -         0        -             7e6edcf
top-full-12        sign    -          -         -0.007     -         -        -             7e6edcf
top-flat-9         flat    pass       -         pass       -         -        -             7e6edcf
top-eco-16         final   +0.88      0.00      -          -         0        -             5682835
top-full-13        sign    +0.603     0.00      +0.024     -         0        301,385       5682835
top-record-1       sign    +0.603     0.00      +0.024     -         0        301,385       5682835
top-flat-10        flat    +0.168     -         +0.031     -         -        -             5682835
tile-route-8       drt     -          -         -          -         0        -             5bd1d2f
tile-full-11       sign    +0.124     0.00      +0.048     -         0        830,870       5bd1d2f
tile-release-2     sign    +0.124     0.00      +0.048     -         0        830,870       5bd1d2f
top-route-17       drt     -          -         -          -         0        -             5bd1d2f
top-eco-17         final   +0.88      0.00      -          -         0        -             5bd1d2f
top-full-14        sign    +0.603     0.00      +0.024     -         0        301,385       5bd1d2f
top-release-1      sign    +0.603     0.00      +0.024     -         0        301,385       5bd1d2f
top-flat-11        flat    +0.168     -         +0.031     -         -        -             5bd1d2f
top-exp-2          final   -          -         -          -         0        -             5bd1d2f*
top-exp-3          final   -          -         -          -         0        -             5bd1d2f*
top-full-15        sign    +0.611     0.00      +0.030     -         0        305,790       5bd1d2f*
tile-route-9       drt     -          -         -          -         0        -             1b1171a
tile-full-12       sign    +0.124     0.00      +0.048     -         0        830,870       1b1171a
tile-sdc-1         sign    +0.124     0.00      +0.048     -         -        -             3248eed
top-route-18       drt     -          -         -          -         0        -             1b1171a
top-exp-4          final   +0.581     0.00      +0.027     -         0        -             1b1171a*
top-exp-5          final   -          -         -          -         0        -             1b1171a*
top-exp-6          eco     -          -         -          -         0        -             1b1171a*
handoff-2          views   -          -         -          -         -        -             306b02a
signoff-4          drt     -          -         -          -         4        -             2a6d93c
tile-route-10      grt     +0.148     0.00      +0.047     0         -        -             5b94c58*
tile-route-10      final   -0.743     -8.79     +0.002     -         0        -             5b94c58*
tile-eco-10        final   -0.099     -0.10     +0.050     -         0        -             5b94c58*
tile-full-13       sign    -0.131     -0.13     +0.046     -         0        831,757       5b94c58*
tile-route-11      grt     +0.273     0.00      +0.046     0         -        -             5b94c58*
tile-route-11      final   -0.998     -12.79    -0.005     -         0        -             5b94c58*
antenna-1          gds     -          -         -          -         6        -             5b94c58
antenna-bad-1      gds     -          -         -          -         1        -             5b94c58
antenna-2          gds     -          -         -          -         6        -             5b94c58
tile-eco-11        final   +0.044     0.00      +0.043     -         0        -             5b94c58*
tile-full-14       sign    -          -         -          -         -        -             5b94c58*
signoff-5          grt     +0.273     0.00      +0.046     0         -        -             fe73865
signoff-5          final   +0.044     0.00      +0.043     -         0        -             fe73865
tile-full-15       sign    +0.015     0.00      +0.046     -         0        -             fe73865
tile-release-3     sign    -          -         -          -         -        -             fe73865
top-full-16        sign    +0.437     0.00      +0.033     -         0        287,862       fe73865
top-record-1       sign    -          -         -          -         -        -             fe73865
top-release-2      sign    -          -         -          -         -        -             fe73865
antenna-3          gds     -          -         -          -         18       -             fe73865
handoff-3          views   -          -         -          -         -        -             fe73865
bench-reserve      bench   -          -         -          -         -        -             3d354ce
signoff-6          grt     -0.085     -0.09     +0.015     0         -        -             23dad75
signoff-6          final   +0.164     0.00      +0.049     -         0        -             23dad75
tile-full-16       sign    +0.120     0.00      +0.050     -         0        -             3d354ce
tile-record-1      sign    -          -         -          -         -        -             af11e67
tile-full-17       sign    +0.120     0.00      +0.050     -         0        -             2b5ce17
top-mutants-1      sign    -          -         -          -         -        -             2b5ce17
signoff-6          grt     +0.045     0.00      +0.051     0         -        -             af11e67
signoff-6          drt     -0.732     -3.06     -0.108     -         0        -             af11e67
signoff-6          final   +0.013     0.00      +0.034     -         0        -             af11e67
top-full-17        sign    -4.765     -835.1    +0.035     -         0        286,178       af11e67
antenna-4          gds     -          -         -          -         11       -             af11e67
handoff-4          views   -          -         -          -         -        -             af11e67
signoff-7          place   +0.743     0.00      -1.002     -         -        -             5ae37c3
signoff-7          grt     +0.455     0.00      -0.011     0         -        -             5ae37c3
signoff-7          drt     -0.696     -0.94     -0.128     -         0        -             5ae37c3
signoff-7          final   +0.462     0.00      +0.020     -         0        -             5ae37c3
top-record-2       sign    +0.457     0.00      +0.041     -         0        292,095       5ae37c3
antenna-5          gds     -          -         -          -         6        -             5ae37c3
handoff-5          views   -          -         -          -         -        -             5ae37c3
top-full-18        sign    +0.457     0.00      +0.041     -         0        292,095       1f3fffe
signoff-8          grt     -0.085     -0.09     +0.015     0         -        -             b46614c
tile-eco-12        final   +0.195     0.00      +0.041     -         0        -             962da6e
signoff-8          final   +0.195     0.00      +0.041     -         0        -             b46614c
tile-record-2      sign    +0.209     0.00      +0.048     -         0        830,571       b46614c
tile-full-18       sign    +0.209     0.00      +0.048     -         0        830,571       0c3c9e6
signoff-8          grt     +0.537     0.00      +0.041     0         -        -             b46614c
signoff-8          drt     -0.788     -3.82     -0.201     -         0        -             b46614c
signoff-8          final   +0.281     0.00      +0.032     -         0        -             0c3c9e6
top-eco-18         drt     -          -         -          -         2,354    -             0c3c9e6
top-record-3       sign    +0.279     0.00      +0.014     -         0        322,285       b4268e0
antenna-6          gds     -          -         -          -         1        -             b4268e0
handoff-6          views   -          -         -          -         -        -             b4268e0
top-full-19        sign    +0.279     0.00      +0.014     -         0        322,285       28c77e5
signoff-9          grt     +0.131     0.00      +0.049     0         -        -             f0227e3
signoff-9          drt     +0.190     0.00      -0.087     -         0        -             f0227e3
tile-full-19       sign    +0.209     0.00      +0.048     -         0        830,571       f0227e3
signoff-9          final   +0.180     0.00      +0.018     -         0        -             a8d5663
top-record-4       sign    +0.133     0.00      +0.027     -         0        326,980       a8d5663
antenna-7          gds     -          -         -          -         7        -             a8d5663
handoff-7          views   -          -         -          -         -        -             a8d5663
=================  ======  =========  ========  =========  ========  =======  ============  ========
