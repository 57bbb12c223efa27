============
Run table
============

Each run that decided something is listed below, with the stage it reached
and its main figures at the slow corner. A record of each stands beside this
file.

=====  ==========  =============  ================  ======  ======  ======  ========  =====  ==========  ===============================
Run    Level       Commit         Stage reached     WNS     TNS     Hold    Overflow  DRC    Area (um2)  Record
=====  ==========  =============  ================  ======  ======  ======  ========  =====  ==========  ===============================
1      sic_stage   (see record)   synthesis         -0.57   -3.00   -       -         -      766,465     first_synthesis.rst
=====  ==========  =============  ================  ======  ======  ======  ========  =====  ==========  ===============================
