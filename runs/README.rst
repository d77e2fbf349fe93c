Runs
====

Every run that decided something has a record beside this table. Slack is
at the slow corner (SS, 0.63 V, 100 C) with 5 % OCV and 20 ps setup
uncertainty. Cells count standard cells without taps and fill.

===  ===================================  =======  ========  ========  =========  ========  ===  ==========  ======
Run  Stage reached                        Cells    WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)  Record
===  ===================================  =======  ========  ========  =========  ========  ===  ==========  ======
r01  synthesis                            103,179  -83       \-        \-         \-        \-   41,602      r01
r02  detailed placement, no repair        105,582  -98.2     -10,511   +16.5      \-        \-   \-          r02
r03  synthesis with inferred gates        75,406   \-        \-        \-         \-        \-   38,991      r03
r04  placement with repair                81,158   0.0       0         -6.0       \-        \-   15,153      r04
r05  clock tree                           86,301   +2.7      0         +4.3       \-        \-   \-          r05
r06  detailed route, to GDS               91,198   +6.6      0         +6.6       0         0    16,195      r06
r07  sign-off, layout and timing          89,372   +14.6     0         -1.0       0         \-   15,996      r07
r08  SRAM clocks balanced by the tree     90,045   +7.0      0         +5.1       0         0    15,988      r08
r09  mutant check reading of the RTL      \-       \-        \-        \-         \-        \-   \-          r09
r10  whole sign-off, frozen RTL           91,242   -9.4      -137      +8.2       0         0    16,181      r10
r11  ECO stage after routing              90,930   +11.9     0         +9.4       0         0    \-          r11
r12  checks on the closed layout          90,930   +11.9     0         +9.4       \-        \-   \-          r12
r13  whole 8K frame, RTL simulation       \-       \-        \-        \-         \-        \-   \-          r13
r14  scan chains in clock-leaf order      85,130   +10.3     0         +5.4       0         0    15,746      r14
r15  hand-off views of r18, timing model  85,255   \-        \-        \-         \-        \-   \-          r15
r16  outline 334.8 x 209 um, to GDS       91,231   +14.3     0         +9.3       0         0    16,231      r16
r17  scan reorder moved a functional pin  85,349   +7.6      0         +9.5       0         0    15,764      r17
r18  release layout, to GDS               85,255   +11.1     0         +9.4       0         0    15,700      r18
r19  whole sign-off, clean checkout       85,255   +11.1     0         +9.4       0         0    15,700      r19
r20  release bars, same layout            85,255   +11.1     0         +9.4       0         0    15,700      r20
r21  base of release 1.1, to GDS          85,305   +6.6      0         +6.6       0         \-   15,805      r21
r22  first metal-only change (rev 1)      85,305   +6.6      0         +6.6       0         \-   15,805      r22
r23  base of 1.1, whole sign-off, clean   85,999   +19.3     0         +8.0       0         0    15,829      r23
r24  rev1 on r23, whole sign-off          85,999   +19.3     0         +8.0       0         0    15,829      r24
r25  release bars and views of 1.1        85,999   +19.3     0         +8.0       0         0    15,829      r25
r26  rev2 on rev1, whole sign-off         85,999   +19.3     0         +8.1       0         0    15,829      r26
r27  release bars and views of 1.2        85,999   +19.3     0         +8.1       0         0    15,829      r27
r28  release 1.2 rebuilt from its commit  85,999   \-        \-        \-         \-        \-   15,829      r28
r29  base of release 1.3, to GDS          86,285   +22.5     0         +8.4       0         \-   15,920      r29
r30  power breakdown of release 1.2       85,999   \-        \-        \-         \-        \-   \-          r30
r31  whole 8K frame, RTL of release 1.3    \-       \-        \-        \-         \-        \-   \-          r31
r32  base of 1.3, whole sign-off, clean   86,285   +22.5     0         +8.4       0         0    15,920      r32
r33  release bars and views of 1.3        86,285   +22.5     0         +8.4       0         0    15,920      r33
r34  power breakdown of release 1.3       86,285   \-        \-        \-         \-        \-   \-          r34
r35  power by unit and gate, idle check   86,285   \-        \-        \-         \-        \-   \-          r35
r36  base of release 1.4, to GDS          87,054   +14.4     0         +7.7       0         0    15,982      r36
r37  base of 1.4, whole sign-off, clean   87,054   +11.9     0         +9.5       0         0    15,982      r37
r38  release bars and views of 1.4        87,054   +11.9     0         +9.5       0         0    15,982      r38
r39  power breakdown of release 1.4       87,054   \-        \-        \-         \-        \-   \-          r39
r40  whole 8K frame, RTL of release 1.4   \-       \-        \-        \-         \-        \-   \-          r40
r41  base at 625 ps, classes and fixes    87,655   +0.9      0         +4.5       0         0    16,147      r41
r42  base of 1.5, whole sign-off, clean   87,655   +3.8      0         +0.7       0         0    16,147      r42
r43  release bars and views of 1.5        87,655   +3.8      0         +0.7       0         0    16,147      r43
r44  base of 1.5 at 1.475 GHz             87,655   +56.7     0         +0.7       \-        \-   16,147      r44
r45  power breakdown of release 1.5       87,655   \-        \-        \-         \-        \-   \-          r45
r46  whole 8K frame at 625 ps             \-       \-        \-        \-         \-        \-   \-          r46
r47  compact floorplans, trials 1 to 15   87,202   +2.5      0         +2.7       0         0    16,082      r47
r48  compact outline, whole sign-off      87,202   +2.5      0         +2.7       0         0    16,082      r48
r49  compact release bars and views       87,202   +2.5      0         +2.7       0         0    16,082      r49
r50  compact layout at 1.475 GHz          87,202   +55.4     0         +2.7       \-        \-   16,082      r50
r51  power breakdown, compact outline     87,202   \-        \-        \-         \-        \-   \-          r51
r52  compact base, metal-only trial       87,202   -0.7      -0.7      +2.9       \-        0    16,082      r52
r53  layouts of release 1.7, trials       88,093   +8.0      0         +4.3       0         0    16,335      r53
r54  standard release bars, 1.7           88,648   +6.8      0         +4.0       0         0    16,375      r54
r55  compact release bars, 1.7            88,990   +1.4      0         +4.3       0         0    16,297      r55
r56  standard layout at 1.475 GHz, 1.7    88,648   +47.5     0         +4.0       \-        \-   16,375      r56
r57  compact layout at 1.475 GHz, 1.7     88,990   +54.3     0         +4.3       \-        \-   16,297      r57
r58  hand-off views of release 1.7        \-       \-        \-        \-         \-        \-   \-          r58
r59  CI trial of release 1.7              \-       \-        \-        \-         \-        \-   \-          r59
r60  whole 8K frame, RTL of release 1.7   \-       \-        \-        \-         \-        \-   \-          r60
r61  compact release bars again, 1.7      88,990   +1.4      0         +4.3       0         0    16,297      r61
r62  change drain_wait, both bases        88,648   +8.0      0         +4.3       \-        0    16,375      r62
r63  standard change, release bars, 1.8   88,648   +6.8      0         +4.0       0         0    16,375      r63
r64  compact change, release bars, 1.8    88,990   +1.4      0         +4.5       0         0    16,297      r64
r65  both changes at 1.475 GHz            88,648   +47.5     0         +4.0       \-        \-   16,375      r65
r66  whole 8K frame, RTL of release 1.8   \-       \-        \-        \-         \-        \-   \-          r66
r67  power breakdown, release 1.8         88,648   \-        \-        \-         \-        \-   \-          r67
r68  CI trial of release 1.8              \-       \-        \-        \-         \-        \-   \-          r68
r69  drain_wait with metal revision 1     88,648   +8.0      0         +4.3       \-        0    16,375      r69
r70  standard change, release bars, 1.8   88,648   +6.8      0         +4.0       0         0    16,375      r70
r71  compact change, release bars, 1.8    88,990   +1.4      0         +4.5       0         0    16,297      r71
r72  both changes at 1.475 GHz            88,648   +47.5     0         +4.0       \-        \-   16,375      r72
r73  power breakdown, release 1.8         88,648   \-        \-        \-         \-        \-   \-          r73
r74  CI trial of release 1.8, revision 1  \-       \-        \-        \-         \-        \-   \-          r74
===  ===================================  =======  ========  ========  =========  ========  ===  ==========  ======
