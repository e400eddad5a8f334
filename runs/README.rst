Runs
====

One row for each run that decided something. Times are in ps, at SS with 5% OCV
and the specification's uncertainty, and before the clock tree unless the stage
says otherwise. Area is the cell area in um2.

=========================  ============  ===============  ======  ========  ======  ========  =====  ======  ================================================
run                        level         stage reached    WNS     TNS       hold    overflow  DRC    area    record
=========================  ============  ===============  ======  ========  ======  ========  =====  ======  ================================================
plm_channel-synth-1        plm_channel   synthesis        -119    -4422     n/a     n/a       n/a    8,253   `plm_channel-synth-1 <plm_channel-synth-1.rst>`_
plm_channel-place-1        plm_channel   placement        +16.8   0         +11.7   n/a       n/a    10,020  `plm_channel-place-1 <plm_channel-place-1.rst>`_
litija_plm-synth-1         litija_plm    synthesis        -735    -1996074  n/a     n/a       n/a    10,960  `litija_plm-synth-1 <litija_plm-synth-1.rst>`_
litija_plm-place-1         litija_plm    placement        -457.7  -1416890  n/a     0         n/a    16,894  `litija_plm-place-1 <litija_plm-place-1.rst>`_
litija_plm-place-2         litija_plm    placement        -397.4  -1088336  n/a     0         n/a    16,692  `litija_plm-place-2 <litija_plm-place-2.rst>`_
litija_plm-synth-2         litija_plm    synthesis        -419    -289160   n/a     n/a       n/a    12,189  `litija_plm-place-3 <litija_plm-place-3.rst>`_
litija_plm-place-3         litija_plm    placement        -237.2  -346930   n/a     0         n/a    18,420  `litija_plm-place-3 <litija_plm-place-3.rst>`_
litija_plm-cts-1           litija_plm    clock tree       -123.3  -228334   -111.5  n/a       n/a    18,577  `litija_plm-cts-1 <litija_plm-cts-1.rst>`_
litija_plm-grt-1           litija_plm    global route     -635.8  -932324   -138.9  4         n/a    23,061  `litija_plm-grt-1 <litija_plm-grt-1.rst>`_
litija_plm-grt-2           litija_plm    global route     -843.1  -514938   -123.0  5         n/a    18,974  `litija_plm-grt-2 <litija_plm-grt-2.rst>`_
litija_plm-place-4         litija_plm    placement        -248.9  -202010   n/a     0         n/a    16,512  `litija_plm-place-4 <litija_plm-place-4.rst>`_
litija_plm-cts-2           litija_plm    clock tree       -110.6  -193289   -138.4  n/a       n/a    17,090  `litija_plm-cts-2 <litija_plm-cts-2.rst>`_
litija_plm-grt-3           litija_plm    global route     -131.9  -230659   -138.8  0         n/a    18,214  `litija_plm-grt-3 <litija_plm-grt-3.rst>`_
litija_plm-grt-4           litija_plm    global route     -604.8  -359399   -135.1  0         n/a    17,847  `litija_plm-grt-4 <litija_plm-grt-4.rst>`_
litija_plm-route-1         litija_plm    detailed route   -205.2  n/a       -138.4  0         6,586  18,930  `litija_plm-route-1 <litija_plm-route-1.rst>`_
litija_plm-flat-1          litija_plm    flat, estimated  -195.5  -110583   -32.6   n/a       n/a    n/a     `litija_plm-flat-1 <litija_plm-flat-1.rst>`_
litija_plm-flat-2          litija_plm    flat timing      -148.6  -78138    -264.0  n/a       6,586  n/a     `litija_plm-flat-2 <litija_plm-flat-2.rst>`_
litija_plm-flat-3          litija_plm    flat, shift      +181.3  0         -64.1   n/a       6,586  n/a     `litija_plm-flat-3 <litija_plm-flat-3.rst>`_
litija_plm-place-5         litija_plm    placement        -198.6  -463400   n/a     293       n/a    n/a     `litija_plm-place-5 <litija_plm-place-5.rst>`_
litija_plm-cts-3           litija_plm    clock tree       -201.6  -471177   -137.5  n/a       n/a    17,405  `litija_plm-cts-3 <litija_plm-cts-3.rst>`_
litija_plm-route-2         litija_plm    detailed route   -207.6  n/a       -137.9  756       854    17,496  `litija_plm-route-2 <litija_plm-route-2.rst>`_
litija_plm-route-3         litija_plm    detailed route   -201.7  -408647   -138.5  0         0      17,303  `litija_plm-route-3 <litija_plm-route-3.rst>`_
litija_plm-eco-1           litija_plm    ECO, routed      -201.7  -395088   -138.5  0         0      17,327  `litija_plm-eco-1 <litija_plm-eco-1.rst>`_
litija_plm-eco-2           litija_plm    ECO, routed      -201.7  -395086   -138.5  0         0      17,354  `litija_plm-eco-2 <litija_plm-eco-2.rst>`_
litija_plm-flat-4          litija_plm    flat, two modes  +2.2    0         -130.0  n/a       0      n/a     `litija_plm-eco-2 <litija_plm-eco-2.rst>`_
litija_plm-signoff-1       litija_plm    sign-off         n/a     n/a       n/a     0         985    18,930  `litija_plm-signoff-1 <litija_plm-signoff-1.rst>`_
litija_plm-signoff-4       litija_plm    sign-off         -201.8  n/a       -138.5  0         0      17,327  `litija_plm-signoff-4 <litija_plm-signoff-4.rst>`_
litija_plm-flat-5          litija_plm    flat, two modes  +2.2    0         -130.0  n/a       0      n/a     `litija_plm-signoff-7 <litija_plm-signoff-7.rst>`_
litija_plm-signoff-7       litija_plm    sign-off         -201.8  n/a       -138.5  0         0      17,354  `litija_plm-signoff-7 <litija_plm-signoff-7.rst>`_
litija_plm-signoff-8       litija_plm    LVS, routing     n/a     n/a       n/a     n/a       n/a    17,354  `litija_plm-signoff-7 <litija_plm-signoff-7.rst>`_
litija_plm-signoff-9       litija_plm    sign-off, audit  -201.8  n/a       -138.5  n/a       0      17,354  `litija_plm-signoff-9 <litija_plm-signoff-9.rst>`_
litija_plm-signoff-10      litija_plm    sign-off         -201.8  n/a       -138.5  0         0      17,354  `litija_plm-signoff-10 <litija_plm-signoff-10.rst>`_
plm_channel-route-1        plm_channel   detailed route   -56.0   -375      +4.5    0         0      11,276  `plm_channel-route-1 <plm_channel-route-1.rst>`_
plm_channel-signoff-1      plm_channel   sign-off         -54.4   -189      +2.4    0         0      11,276  `plm_channel-signoff-1 <plm_channel-signoff-1.rst>`_
plm_channel-route-2        plm_channel   detailed route   +4.2    0         +2.8    0         0      11,521  `plm_channel-route-2 <plm_channel-route-2.rst>`_
plm_channel-signoff-2      plm_channel   sign-off         +4.2    0         +2.0    0         0      11,521  `plm_channel-signoff-2 <plm_channel-signoff-2.rst>`_
plm_channel-signoff-3      plm_channel   sign-off         +4.2    0         +2.0    0         0      11,521  `plm_channel-signoff-3 <plm_channel-signoff-3.rst>`_
plm_channel-signoff-4      plm_channel   sign-off         +4.2    0         +2.0    0         0      11,521  `plm_channel-signoff-4 <plm_channel-signoff-4.rst>`_
plm_channel-signoff-5      plm_channel   sign-off         +4.2    0         +2.0    0         0      11,521  `plm_channel-signoff-5 <plm_channel-signoff-5.rst>`_
plm_channel-signoff-6      plm_channel   sign-off         +4.2    0         +2.0    0         0      11,521  `plm_channel-signoff-6 <plm_channel-signoff-6.rst>`_
plm_channel-depths-1       plm_channel   bench, depths    n/a     n/a       n/a     n/a       n/a    n/a     `plm_channel-depths-1 <plm_channel-depths-1.rst>`_
plm_channel-route-3        plm_channel   detailed route   +0.3    0         +2.5    0         0      11,329  `plm_channel-route-3 <plm_channel-route-3.rst>`_
plm_channel-signoff-7      plm_channel   sign-off         +12.1   0         -3.5    0         0      11,338  `plm_channel-route-3 <plm_channel-route-3.rst>`_
plm_channel-signoff-8      plm_channel   sign-off         +2.0    0         +2.1    0         0      11,329  `plm_channel-route-3 <plm_channel-route-3.rst>`_
plm_channel-signoff-9      plm_channel   sign-off         +2.0    0         +2.1    0         0      11,329  `plm_channel-route-3 <plm_channel-route-3.rst>`_
litija_plm-eco-3           litija_plm    ECO, routed      -195.5  -406400   -147.8  0         0      17,525  `litija_plm-eco-3 <litija_plm-eco-3.rst>`_
litija_plm-flat-6          litija_plm    flat, two modes  +13.0   0         -140.9  n/a       0      n/a     `litija_plm-eco-3 <litija_plm-eco-3.rst>`_
litija_plm-signoff-11      litija_plm    sign-off         -195.6  n/a       -147.7  n/a       0      17,525  `litija_plm-signoff-11 <litija_plm-signoff-11.rst>`_
litija_plm-hold-1          litija_plm    hold ECO, own    +13.0   0         +1.4    0         0      17,552  `litija_plm-hold-1 <litija_plm-hold-1.rst>`_
litija_plm-flat-7          litija_plm    flat, two modes  +13.0   0         -140.9  n/a       0      n/a     `litija_plm-hold-1 <litija_plm-hold-1.rst>`_
litija_plm-signoff-12      litija_plm    sign-off         -195.6  n/a       -147.7  n/a       0      17,552  `litija_plm-signoff-12 <litija_plm-signoff-12.rst>`_
litija_plm-flat-8          litija_plm    flat, two modes  +22.9   0         -163.2  n/a       0      n/a     `litija_plm-flat-8 <litija_plm-flat-8.rst>`_
litija_plm-hold-2          litija_plm    hold ECO, own    +13.0   0         +1.4    0         0      17,573  `litija_plm-hold-2 <litija_plm-hold-2.rst>`_
litija_plm-flat-9          litija_plm    flat, two modes  +22.9   0         -163.2  n/a       0      n/a     `litija_plm-hold-2 <litija_plm-hold-2.rst>`_
litija_plm-signoff-14      litija_plm    sign-off         -195.6  n/a       -147.7  n/a       0      17,573  `litija_plm-signoff-14 <litija_plm-signoff-14.rst>`_
litija_plm-levels-15       litija_plm    levels alone     n/a     n/a       n/a     n/a       n/a    n/a     `litija_plm-signoff-14 <litija_plm-signoff-14.rst>`_
plm_channel-depths-2       plm_channel   bench, depths    n/a     n/a       n/a     n/a       n/a    n/a     `plm_channel-depths-2 <plm_channel-depths-2.rst>`_
litija_plm-bench-1         litija_plm    bench, mends     n/a     n/a       n/a     n/a       n/a    n/a     `litija_plm-bench-1 <litija_plm-bench-1.rst>`_
plm_channel-route-4        plm_channel   detailed route   +0.9    0         +7.0    0         0      11,417  `plm_channel-route-4 <plm_channel-route-4.rst>`_
plm_channel-signoff-10     plm_channel   sign-off         +6.3    0         +1.2    0         0      11,417  `plm_channel-signoff-10 <plm_channel-signoff-10.rst>`_
litija_plm-route-4         litija_plm    routed, ECOs     -208.6  n/a       -141.2  0         0      18,226  `litija_plm-route-4 <litija_plm-route-4.rst>`_
litija_plm-flat-10         litija_plm    flat, two modes  -0.8    -0.8      -157.3  n/a       0      n/a     `litija_plm-route-4 <litija_plm-route-4.rst>`_
litija_plm-signoff-16      litija_plm    sign-off         -208.7  n/a       -141.2  0         0      18,226  `litija_plm-signoff-16 <litija_plm-signoff-16.rst>`_
litija_plm-flat-11         litija_plm    flat, groups     -0.8    -0.8      -157.3  n/a       0      n/a     `litija_plm-flat-11 <litija_plm-flat-11.rst>`_
litija_plm-signoff-17      litija_plm    sign-off         -208.7  n/a       -141.2  0         0      18,226  `litija_plm-signoff-17 <litija_plm-signoff-17.rst>`_
plm_channel-signoff-11     plm_channel   stopped, memory  n/a     n/a       n/a     n/a       n/a    n/a     `plm_channel-signoff-12 <plm_channel-signoff-12.rst>`_
plm_channel-signoff-12     plm_channel   sign-off         +6.3    0         +1.2    0         0      11,417  `plm_channel-signoff-12 <plm_channel-signoff-12.rst>`_
=========================  ============  ===============  ======  ========  ======  ========  =====  ======  ================================================
