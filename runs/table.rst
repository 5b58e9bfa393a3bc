=========
Run table
=========

Every layout run that decided something is listed below with the commit of
its inputs. WNS and hold are the worst setup and hold slack at SS and FF.
Figures marked (flow) come from the layout flow's own timing. The others
come from the sign-off command on the routed layout. Area is the standard
cell area without taps and fill.

.. table:: Runs

   ===  ===========  =================  ==========  ===  =========  ========  ===  ==========  =======================
   Run  Commit       Stage reached      WNS (ps)    TNS  Hold (ps)  Overflow  DRC  Area (um2)  Record
   ===  ===========  =================  ==========  ===  =========  ========  ===  ==========  =======================
   01   ad76086      synthesis          n/a         n/a  n/a        n/a       n/a  n/a         r01_ntaps_trial
   02   177fba6      final, NTAPS 5     +19.7 flow  0    +7.6 flow  0         0    n/a         r02_first_layout
   03   9539927      final              +27.0 flow  0    +9.2 flow  0         0    8,392       r03_ntaps3_clock_hub
   04   fdea4c9      sign-off           +45.3       0    +8.8       0         0    8,899       r04_grid_and_shift_hold
   05   e80ec0b      sign-off           +65.9       0    +9.1       0         0    8,992       r05_first_signoff
   06   024deb4      sign-off           +29.5       0    +7.4       0         0    9,016       r06_signoff_open
   07   25263c7      sign-off, part     +49.6       0    +3.3       0         0    8,943       r07_forwarded_clock
   07   03463a8      sign-off, part     +51.5       0    +9.0       0         n/a  n/a         r07_forwarded_clock
   08   99013eb      sign-off           +45.1       0    +8.9       0         0    9,038       r08_signoff
   09   9f9d9f1      release            +45.1       0    +8.9       0         0    9,038       r09_release
   10   8c9152c      ECO 1 sign-off     +45.1       0    +9.1       0         0    9,071       r10_eco1
   11   154da4e      ECO 1, part        +45.1       0    +9.2       0         n/a  9,071       r10_eco1
   12   0d41ade      release 1.1        +45.1       0    +9.2       0         0    9,071       r12_release_1_1
   13   various      DRC draws          n/a         n/a  n/a        n/a       0    n/a         r13_drc_windows
   14   b19d3e8      clip cases         n/a         n/a  n/a        n/a       n/a  n/a         r14_clip_cases
   15   c40f427      DRC draws          n/a         n/a  n/a        n/a       0    n/a         r15_drc_windows
   16   2db32f4      DRC draws          n/a         n/a  n/a        n/a       0    n/a         r16_drc_windows
   17   c80761e      F1250 trial        +18.0       0    +8.3       0         n/a  n/a         r17_f1250_trial
   18   5414154      F1250 sign-off     +16.9       0    +8.3       0         0    9,333       r18_f1250_layout
   19   9158c7a      release 1.2        +16.9       0    +8.3       0         0    9,333       r19_release_1_2
   20   7d856bc      DRC draws          n/a         n/a  n/a        n/a       0    n/a         r20_drc_windows_f1250
   21   83d8e18      DRC draws          n/a         n/a  n/a        n/a       0    n/a         r21_drc_windows_f1250
   22   b880606      benches 800 ps     n/a         n/a  n/a        n/a       n/a  n/a         r22_f1250_benches
   23   9158c7a      release 1.2        +16.9       0    +8.3       0         0    9,333       r23_release_1_2_rerun
   24   b78f226      ECO 2, 1.0 GHz     +45.1       0    +8.9       0         0    9,114       r24_eco2
   24   f4b1590      ECO 2, F1250       +16.9       0    +4.1       0         0    9,375       r24_eco2
   25   355e407      convergence study  n/a         n/a  n/a        n/a       n/a  n/a         r25_convergence
   26   7d8ad4b      release 1.3        +45.1       0    +8.9       0         0    9,114       r26_release_1_3
        7d8ad4b      (F1250)            +16.9       0    +4.1       0         0    9,375       r26_release_1_3
   27   0dcb1a1      DRC draws          n/a         n/a  n/a        n/a       0    n/a         r27_drc_windows_eco2
   28   c3ab9a7      release 1.3.1      +45.1       0    +8.9       0         0    9,114       r28_release_1_3_1
        c3ab9a7      (F1250)            +16.9       0    +4.1       0         0    9,375       r28_release_1_3_1
   29   5747d62      DRC draws          n/a         n/a  n/a        n/a       0    n/a         r29_drc_windows_eco2
   30   3c5dd0d      release 1.3.2      +45.1       0    +8.9       0         0    9,114       r30_release_1_3_2
        3c5dd0d      (F1250)            +16.9       0    +4.1       0         0    9,375       r30_release_1_3_2
   31   3c5dd0d      DRC draws          n/a         n/a  n/a        n/a       0    n/a         r31_drc_windows_eco2
   ===  ===========  =================  ==========  ===  =========  ========  ===  ==========  =======================
