Runs
====

Each row is a run that decided something. Times are slack at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and the specification's uncertainty, in
ps. A dash means the run did not reach that stage or did not measure the
figure. Records of the runs are the ``.rst`` files beside this one.

==========================  ===========  ==========  =====  ==========  =========  ==========  ==========  ==========================
Run                         Stage        WNS         TNS    Hold        Overflow   DRC         Area (um2)  Record
==========================  ===========  ==========  =====  ==========  =========  ==========  ==========  ==========================
tile, speed script          placement    -457        \-     \-          \-         \-          4,521       tile-place
tile, area script           placement    -50         -1478  \-          \-         \-          4,799       tile-place
tile, split products, QW14  placement    -15         -40    +12 ideal   \-         \-          4,729       tile-place
tile, QW12                  placement    +4.6        0      +11 ideal   \-         \-          4,632       tile-place
tile, clock tree            cts          +10.2       0      +6.9 fast   \-         \-          4,934       tile-backend
tile, global route          groute       -4.0        -11.5  +3.1 fast   0          \-          4,934       tile-backend
tile, detailed route        droute       \-          \-     \-          \-         0           \-          tile-signoff
tile, extracted             final        -59.9       -1132  -0.3 fast   \-         0           4,916       tile-signoff
top, first placement        placement    -137        -3111  -15          \-         \-          \-          top-place
top, sequencer port paths   placement    -63         -263   \-           \-         \-          \-          top-place
top, scan pins by column    placement    -40         -40    \-           \-         \-          \-          top-place
top, placement at freeze    placement    0 ideal     0      \-          \-         \-          \-          top-backend
top, clock tree             cts          +7.2        0      +6.8 fast   \-         \-          \-          top-backend
top, global route           groute       -49.9       -750   -60.4 fast  0          \-          \-          top-backend
top, extracted              final        -39.8       -222   -44.9 fast  \-         0           \-          top-backend
flat, both levels           final        -60.0       -9234  -45.2 fast  \-         \-          \-          pending list
tile, second pass           cts          +9.4        0      +6.6 fast   \-         \-          \-          second-pass
tile, second pass           groute       +5.0        0      +8.0 fast   0          \-          \-          second-pass
tile, second pass           final        +17.3       0      +3.4 fast   \-         0           4,859       second-pass
top, second pass            cts          +4.6        0      +6.0 fast   \-         \-          \-          second-pass
top, second pass            groute       -38.9       -187   -8.2 fast   0          \-          \-          second-pass
top, second pass, routed    eco          -32.0       \-     -23.0 fast  \-         0           \-          second-pass
top, second pass            final        -25.6       -78    +0.1 fast   \-         0           \-          second-pass
flat, second pass           final        -26.2       -113   -2.1 fast   \-         \-          \-          second-pass
top, clean rebuild of 2nd   final        -40.6       \-     -23.0 slow  \-         0           \-          make-signoff
top, third pass             cts          +12.3       0      +8.6 fast   \-         \-          \-          third-pass
top, third pass             groute       -35.5       -374   -5.1 fast   0          \-          \-          third-pass
top, third pass, routed     eco          -65.4       -249   -1.7 fast   \-         0           \-          third-pass
top, third pass             vt swaps     +24.6       0      +3.7 fast   \-         0           \-          third-pass
top, third pass, sign-off   final        +16.6       0      +3.7 fast   \-         0           \-          third-pass
flat, third pass            final        -127.8      -570   +2.2 fast   \-         \-          \-          third-pass
top, 4th pass, 1st build    groute       -2.0        -5     -10.9 slow  0          \-          \-          fourth-pass
top, 4th pass, 1st build    eco          +4.3        0      +3.2 fast   \-         0           \-          fourth-pass
top, 4th pass, 1st build    sign-off     -10.8       -28    +3.2 fast   \-         0           \-          fourth-pass
flat, 4th pass, 1st build   final        +17.3       0      -3.4 fast   \-         \-          \-          fourth-pass
top, fourth pass            cts          +16.4       0      +10.1 fast  \-         \-          \-          fourth-pass
top, fourth pass            groute       -14.0       -92    -23.4 slow  0          \-          \-          fourth-pass
top, fourth pass, routed    eco          -28.0       \-     +9.8 fast   \-         0           \-          fourth-pass
top, fourth pass            eco2         +17.5       0      +9.4 fast   \-         0           \-          fourth-pass
top, fourth pass            vt swaps     +20.4       0      +9.4 fast   \-         0           \-          fourth-pass
top, fourth pass, sign-off  final        +17.5       0      +9.4 fast   \-         0           \-          fourth-pass
flat, fourth pass           final        +17.3       0      +1.3 fast   \-         \-          \-          fourth-pass
top, fifth pass             cts          +17.7       0      +9.4 fast   \-         \-          \-          fifth-pass
top, fifth pass             groute       -8.7        -9     -23.1 slow  0          \-          \-          fifth-pass
top, fifth pass, routed     eco          +13.4       0      -10.8 fast  \-         0           \-          fifth-pass
top, fifth pass             eco2         +19.6       0      +10.2 fast  \-         0           \-          fifth-pass
top, fifth pass, sign-off   final        +20.1       0      +10.2 fast  \-         0           \-          fifth-pass
top, clean run of 4th       final        +20.4       0      -0.8 fast   \-         0           \-          make-signoff
flat, clean run of 4th      final        +17.3       0      -1.2 fast   \-         \-          \-          make-signoff
flat, fifth pass            final        +15.2       0      +2.0 fast   \-         \-          \-          fifth-pass
top, sixth pass             cts          +15.5       0      +10.9 fast  \-         \-          \-          sixth-pass
top, sixth pass             groute       -10.6       -13    -36.4 slow  0          \-          \-          sixth-pass
top, sixth pass, routed     eco          +5.5        0      -6.6 fast   \-         0           \-          sixth-pass
top, sixth pass             eco2         +10.5       0      +10.4 fast  \-         0           \-          sixth-pass
top, sixth pass, sign-off   final        +20.4       0      +10.4 fast  \-         0           \-          sixth-pass
flat, sixth pass            final        +17.3       0      -13.7 slow  \-         \-          \-          sixth-pass
top, clean run of 6th       final        +20.4       0      +10.4 fast  \-         0           \-          make-signoff
flat, 6th, top reference    final        +17.3       0      -0.1 fast   \-         \-          \-          sixth-pass
top, eighth pass            cts          +15.5       0      +11.5 fast  \-         \-          \-          eighth-pass
top, eighth pass            groute       -6.5        -17    -2.4 fast   0          \-          \-          eighth-pass
top, eighth pass, routed    eco          +15.3       0      -9.3 fast   \-         0           \-          eighth-pass
top, eighth pass            eco2         +10.8       0      +5.0 fast   \-         0           \-          eighth-pass
top, eighth pass, sign-off  final        +21.5       0      +5.0 fast   \-         0           3,548       eighth-pass
flat, eighth pass           final        +17.3       0      +3.4 fast   \-         \-          \-          eighth-pass
top, clean run of 8th       final        +21.5       0      +5.0 fast   \-         0           3,548       make-signoff
flat, clean run of 8th      final        +17.3       0      +3.4 fast   \-         \-          \-          make-signoff
top, ninth pass             cts          +15.5       0      +10.8 fast  \-         \-          \-          ninth-pass
top, ninth pass             groute       -13.3       -18    -4.9 slow   0          \-          \-          ninth-pass
top, ninth pass, routed     eco          +13.0       0      +1.0 slow   \-         0           \-          ninth-pass
top, ninth pass, sign-off   final        +22.5       0      +1.0 slow   \-         0           3,529       ninth-pass
flat, ninth pass            final        +17.3       0      +1.0 slow   \-         \-          \-          ninth-pass
top, clean run of 9th       final        +22.5       0      +1.0 slow   \-         0           3,529       make-signoff
flat, clean run of 9th      final        +17.3       0      +1.0 slow   \-         \-          \-          make-signoff
top, eighth pass again      cts          +15.5       0      +11.5 fast  \-         \-          \-          tenth-pass
top, tenth pass, SLVT/RVT   vt           +22.4       0      +6.5 fast   \-         0           \-          tenth-pass
top, tenth pass, sign-off   final        +22.5       0      +6.5 fast   \-         0           3,529       tenth-pass
flat, tenth pass            final        +17.3       0      +3.4 fast   \-         \-          \-          tenth-pass
top, eleventh pass          groute       -1.6        -1.6   +5.0 fast   0          \-          \-          tenth-pass, eleventh-pass
top, eleventh pass          eco          +11.0       0      +5.9 slow   \-         0           \-          tenth-pass, eleventh-pass
top, eleventh pass          final        +20.5       0      +5.9 slow   \-         0           3,556       tenth-pass, eleventh-pass
flat, eleventh pass         final        +17.3       0      +3.4 fast   \-         \-          \-          tenth-pass, eleventh-pass
top, eleventh, clean run    final        +20.5       0      +5.9 slow   \-         0           3,556       eleventh-pass
flat, eleventh, clean run   final        +17.3       0      +3.4 fast   \-         \-          \-          eleventh-pass
top, 11th, new machine      final        +20.5       0      +5.9 slow   \-         0           3,556       make-signoff
flat, 11th, new machine     final        +17.3       0      +3.4 fast   \-         \-          \-          make-signoff
top, 11th, views fix        final        +20.5       0      +5.9 slow   \-         0           3,556       make-signoff
flat, 11th, views fix       final        +17.3       0      +3.4 fast   \-         \-          \-          make-signoff
top, eleventh, keep clocks  eco          \-          \-     \-          \-         32,968      \-          eleventh-pass
tile, 1.1, spare cells      groute       -33.5       -1354  +3.2 fast   0          \-          \-          spare-cells
tile, 1.1, spare cells      final        +13.6       0      +4.4 fast   \-         0           4,896       spare-cells
top, 1.1, first piece       placement    \-          \-     \-          \-         \-          \-          make-signoff
top, 1.1                    cts          +16.0       0      +9.1 fast   \-         \-          \-          make-signoff
top, 1.1                    groute       -4.3        -5.7   +0.5 fast   0          \-          \-          make-signoff
top, 1.1, routed            eco          +6.4        \-     -4.6 fast   \-         0           \-          make-signoff
top, 1.1                    eco2         +19.1       0      +8.5 slow   \-         0           \-          make-signoff
top, 1.1, sign-off          final        +22.9       0      +8.5 slow   \-         0           3,567       spare-cells
flat, 1.1                   final        +13.6       0      +4.4 fast   \-         \-          \-          spare-cells
tile, 1.1, spare ECO trial  droute       \-          \-     \-          \-         0           \-          spare-cells
tile, 1.2, clean run        final        +13.6       0      +4.4 fast   \-         0           4,896       make-signoff
top, 1.2, clean run         final        +22.9       0      +8.5 slow   \-         0           3,567       make-signoff
flat, 1.2, clean run        final        +13.6       0      +4.4 fast   \-         \-          \-          make-signoff
tile, 1.4, clean run        final        +13.6       0      +4.4 fast   \-         0           4,896       make-signoff
==========================  ===========  ==========  =====  ==========  =========  ==========  ==========  ==========================
