Runs
====

One row for each run that decided something. Times are in ps, at SS with 5% OCV
and the specification's uncertainty, and before the clock tree unless the stage
says otherwise. Area is the cell area in um2.

=========================  ============  ===============  ======  =====  =====  ========  =====  ======  ======================================
run                        level         stage reached    WNS     TNS    hold   overflow  DRC    area    record
=========================  ============  ===============  ======  =====  =====  ========  =====  ======  ======================================
plm_channel-synth-1        plm_channel   synthesis        -119    -4422  n/a    n/a       n/a    8,253   `plm_channel-synth-1 <plm_channel-synth-1.rst>`_
plm_channel-place-1        plm_channel   placement        +16.8   0      +11.7  n/a       n/a    10,020  `plm_channel-place-1 <plm_channel-place-1.rst>`_
=========================  ============  ===============  ======  =====  =====  ========  =====  ======  ======================================
