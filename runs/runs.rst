==================
Biggar-CBT Runs
==================

.. ---------------------------------------------------------------------------
.. runs.rst - table of flow and sign-off runs
.. ---------------------------------------------------------------------------

1. Run Table
============

Each run that decided something is listed below, with a record of its own
where the last column names one. Times are wall-clock on this machine. Slack is
at the SS corner in mode ``func`` with the flow's placement parasitics.

==================== ============== ============== ======== ======== ======== ======== ======= ================ ====================================
Run                  Level          Stage          WNS (ps) TNS (ns) Hold     Overflow DRC     Area (um2)       Record
==================== ============== ============== ======== ======== ======== ======== ======= ================ ====================================
``bench-1``          both           RTL bench      n/a      n/a      n/a      n/a      n/a     n/a              Run bench-1
``slice-gpl-1``      ``cbt_slice``  global place   -1,782   -4,604   not run  not run  not run 22,343 (synth)   Run slice-gpl-1
``slice-place-1``    ``cbt_slice``  detailed place -420     -1,520   not run  not run  not run 44,571 (core)    Runs slice-place-1 and top-place-1
``top-place-1``      ``biggar_cbt`` detailed place -106     -7.9     not run  not run  not run 445,490 (core)   Runs slice-place-1 and top-place-1
``slice-gpl-2``      ``cbt_slice``  global place   -1,698   -5,345   not run  not run  not run 21,900 (synth)   none
``top-gpl-1``        ``biggar_cbt`` global place   -943     -60      not run  not run  not run 359,676 (design) Run top-gpl-1
``slice-synth-2``    ``cbt_slice``  synthesis      n/a      n/a      n/a      n/a      n/a     20,855 (synth)   Runs slice-synth-2 and slice-place-2
``slice-place-2``    ``cbt_slice``  detailed place -523     -1,929   -0.1     not run  not run 41,872 (core)    Runs slice-synth-2 and slice-place-2
``slice-cts-2``      ``cbt_slice``  clock tree     -624     -2,457   -44.9    not run  not run 41,872 (core)    none
``top-place-2``      ``biggar_cbt`` detailed place -398     -3.1     -6.4     not run  not run 421,360 (core)   Run top-place-2
``top-cts-2``        ``biggar_cbt`` clock tree     -540     -32.8    -16.5    not run  not run 421,360 (core)   Run top-place-2
``slice-grt-1``      ``cbt_slice``  global route   not run  not run  not run  229,091  not run 41,872 (core)    none
``slice-grt-2``      ``cbt_slice``  global route   not run  not run  not run  over     not run 41,872 (core)    none
``top-grt-1``        ``biggar_cbt`` global route   not run  not run  not run  46,614   not run 421,360 (core)   Bus Plan, section 3
``bench-2``          both           RTL bench      n/a      n/a      n/a      n/a      n/a     n/a              Run bench-2
``checks-1``         both           own checks     n/a      n/a      n/a      n/a      n/a     n/a              Run checks-1
``slice-synth-3``    ``cbt_slice``  synthesis      n/a      n/a      n/a      n/a      n/a     18,079 (synth)   Commit 693c7bc message
``slice-place-3``    ``cbt_slice``  detailed place -514     -1,871   -6.5     not run  not run 41,872 (core)    Run slice-place-3 to slice-grt-3
``slice-cts-3``      ``cbt_slice``  clock tree     -611     -2,556   -213.2   not run  not run 41,872 (core)    Run slice-place-3 to slice-grt-3
``slice-cts-4``      ``cbt_slice``  clock tree     -721     -2,832   +9.6     not run  not run 41,872 (core)    Run slice-place-3 to slice-grt-3
``slice-grt-3``      ``cbt_slice``  global route   not read not read not read 86       not run 41,872 (core)    Run slice-place-3 to slice-grt-3
``top-grt-2``        ``biggar_cbt`` global route   not read not read not read 10,134   not run 425,335 (core)   Runs top-grt-2 and top-grt-3
``top-grt-3``        ``biggar_cbt`` global route   not read not read not read 0        not run 425,335 (core)   Runs top-grt-2 and top-grt-3
``top-place-3``      ``biggar_cbt`` detailed place -163     -6.4     -6.0     not run  not run 425,335 (core)   none
``top-cts-3``        ``biggar_cbt`` clock tree     -196     -11.0    -330.2   not run  not run 425,335 (core)   none
``top-grt-4``        ``biggar_cbt`` global route   not read not read not read 709      not run 425,335 (core)   none
``bench-3``          both           RTL bench      n/a      n/a      n/a      n/a      n/a     n/a              Commit 693c7bc message
``slice-place-4``    ``cbt_slice``  detailed place -274     -412.8   -5.6     not run  not run 36,462 (core)    Runs slice-place-4 to top-grt-5
``slice-cts-5``      ``cbt_slice``  clock tree     -491     -1,071   +10.7    not run  not run 36,462 (core)    Runs slice-place-4 to top-grt-5
``slice-grt-4``      ``cbt_slice``  global route   not read not read not read 1,128    not run 36,462 (core)    Runs slice-place-4 to top-grt-5
``top-place-4``      ``biggar_cbt`` detailed place -521     -3.2     -6.5     not run  not run 376,604 (core)   Runs slice-place-4 to top-grt-5
``top-cts-4``        ``biggar_cbt`` clock tree     -164     -10.6    -243.4   not run  not run 376,604 (core)   Runs slice-place-4 to top-grt-5
``top-grt-5``        ``biggar_cbt`` global route   not read not read not read 1,320    not run 376,604 (core)   Runs slice-place-4 to top-grt-5
``bench-4``          both           RTL bench      n/a      n/a      n/a      n/a      n/a     n/a              Commit b6a4c45 message
``slice-place-5``    ``cbt_slice``  detailed place -390.6   not read n/a      not run  not run 36,462 (core)    Run slice-place-5 to top-drt-1
``slice-cts-6``      ``cbt_slice``  clock tree     not read not read not read not run  not run 36,462 (core)    Run slice-place-5 to top-drt-1
``slice-grt-5``      ``cbt_slice``  global route   -689.9   not read -19.3    0        not run 36,462 (core)    Run slice-place-5 to top-drt-1
``slice-drt-1``      ``cbt_slice``  detailed route not run  not run  not run  0        stopped 36,462 (core)    Run slice-place-5 to top-drt-1
``top-grt-6``        ``biggar_cbt`` global route   -252     not read -339     1,320    not run 376,604 (core)   Run slice-place-5 to top-drt-1
``top-drt-1``        ``biggar_cbt`` detailed route not run  not run  not run  1,320    0       376,604 (core)   Run slice-place-5 to top-drt-1
``bench-5``          both           RTL bench      n/a      n/a      n/a      n/a      n/a     n/a              Run bench-5
``slice-synth-4``    ``cbt_slice``  synthesis      n/a      n/a      n/a      n/a      n/a     18,145 (synth)   Run slice-synth-4 to top-drt-3
``slice-place-6``    ``cbt_slice``  detailed place -434.6   -944.3   -6.4     not run  not run 36,551 (core)    Run slice-synth-4 to top-drt-3
``slice-cts-7``      ``cbt_slice``  clock tree     -598.7   -1,554   -11.9    not run  not run 36,551 (core)    Run slice-synth-4 to top-drt-3
``slice-grt-6``      ``cbt_slice``  global route   -802.8   -2,218   -28.8    0        not run 36,551 (core)    Run slice-synth-4 to top-drt-3
``slice-drt-2``      ``cbt_slice``  sign-off       -851.7   -2,593   -36.1    0        2       36,551 (core)    Run slice-synth-4 to top-drt-3
``top-place-6``      ``biggar_cbt`` detailed place -38.0    -0.09    -6.5     not run  not run 377,358 (core)   Run slice-synth-4 to top-drt-3
``top-cts-5``        ``biggar_cbt`` clock tree     -219.5   -11.6    -370.2   not run  not run 377,358 (core)   Run slice-synth-4 to top-drt-3
``top-grt-8``        ``biggar_cbt`` global route   -256.1   -32.0    -607.0   1,342    not run 377,358 (core)   Run slice-synth-4 to top-drt-3
``top-drt-2``        ``biggar_cbt`` detailed route not run  not run  not run  1,342    58      377,358 (core)   Run slice-synth-4 to top-drt-3
``top-drt-3``        ``biggar_cbt`` detailed route not run  not run  not run  1,342    100     377,358 (core)   Run slice-synth-4 to top-drt-3
``slice-synth-5``    ``cbt_slice``  synthesis      n/a      n/a      n/a      n/a      n/a     18,131 (synth)   Runs slice-synth-5 to top-drt-6
``slice-place-7``    ``cbt_slice``  detailed place -294.1   -316.2   +14.0    not run  not run 41,966 (core)    Runs slice-synth-5 to top-drt-6
``slice-cts-8``      ``cbt_slice``  clock tree     -411.1   -535.0   +10.5    not run  not run 41,966 (core)    Runs slice-synth-5 to top-drt-6
``slice-grt-7``      ``cbt_slice``  global route   stopped  stopped  -18.3    109      not run 41,966 (core)    Runs slice-synth-5 to top-drt-6
``slice-grt-8``      ``cbt_slice``  global route   -464.1   -579.4   -66.8    109      not run 41,966 (core)    Runs slice-synth-5 to top-drt-6
``slice-drt-3``      ``cbt_slice``  detailed route -1,740.8 -1,095.7 -13.0    109      2       41,966 (core)    Runs slice-drt-3 to top-eco-1
``slice-synth-6``    ``cbt_slice``  synthesis      n/a      n/a      n/a      n/a      n/a     18,473 (synth)   Runs slice-synth-5 to top-drt-6
``slice-place-8``    ``cbt_slice``  detailed place -314.8   -257.2   +13.8    not run  not run 42,762 (core)    Runs slice-synth-5 to top-drt-6
``slice-cts-9``      ``cbt_slice``  clock tree     -430.3   -440.2   +10.6    not run  not run 42,762 (core)    Runs slice-synth-5 to top-drt-6
``slice-grt-9``      ``cbt_slice``  global route   stopped  stopped  stopped  39,530   not run 42,762 (core)    Runs slice-synth-5 to top-drt-6
``top-place-7``      ``biggar_cbt`` detailed place -50.3    -0.10    +15.6    not run  not run 426,134 (core)   Runs slice-synth-5 to top-drt-6
``top-cts-6``        ``biggar_cbt`` clock tree     stopped  stopped  stopped  not run  not run 426,134 (core)   Runs slice-synth-5 to top-drt-6
``top-cts-7``        ``biggar_cbt`` clock tree     -144.1   -20.0    -391.8   not run  not run 426,134 (core)   Runs slice-synth-5 to top-drt-6
``top-grt-9``        ``biggar_cbt`` global route   stopped  stopped  stopped  344      not run 426,134 (core)   Runs slice-synth-5 to top-drt-6
``top-grt-10``       ``biggar_cbt`` global route   -453.9   -303.7   -611.4   344      not run 426,134 (core)   Runs slice-synth-5 to top-drt-6
``top-drt-4``        ``biggar_cbt`` detailed route stopped  stopped  stopped  344      stopped 426,134 (core)   Runs slice-synth-5 to top-drt-6
``top-place-8``      ``biggar_cbt`` detailed place failed   failed   failed   not run  not run 426,134 (core)   Runs slice-synth-5 to top-drt-6
``top-place-9``      ``biggar_cbt`` detailed place -3.6     -0.004   +16.9    not run  not run 426,134 (core)   Runs slice-synth-5 to top-drt-6
``top-grt-11``       ``biggar_cbt`` global route   not read not read not read 7,467    not run 426,134 (core)   Runs slice-synth-5 to top-drt-6
``top-place-10``     ``biggar_cbt`` detailed place -50.3    -0.10    +15.6    not run  not run 426,134 (core)   Runs slice-synth-5 to top-drt-6
``top-grt-12``       ``biggar_cbt`` global route   -453.9   -303.7   -611.4   344      not run 426,134 (core)   Runs slice-synth-5 to top-drt-6
``top-drt-5``        ``biggar_cbt`` detailed route not read not read not read 344      3       426,134 (core)   Runs slice-synth-5 to top-drt-6
``top-place-11``     ``biggar_cbt`` detailed place -169.2   -4.2     +15.3    not run  not run 426,134 (core)   Runs slice-synth-5 to top-drt-6
``top-cts-10``       ``biggar_cbt`` clock tree     -197.6   -54.9    -471.7   not run  not run 426,134 (core)   Runs slice-synth-5 to top-drt-6
``top-grt-13``       ``biggar_cbt`` global route   -637.0   -424.1   -910.4   0        not run 426,134 (core)   Runs slice-synth-5 to top-drt-6
``top-drt-6``        ``biggar_cbt`` detailed route -705.1   -209.2   -612.1   0        0       426,134 (core)   Runs slice-synth-5 to top-drt-6, Runs slice-drt-3 to top-eco-1
``top-cts-11``       ``biggar_cbt`` clock tree     -127.9   -6.8     -122.0   not run  not run 426,134 (core)   Runs slice-drt-3 to top-eco-1
``top-grt-14``       ``biggar_cbt`` global route   -202.2   -13.9    -126.5   0        not run 426,134 (core)   Runs slice-drt-3 to top-eco-1
``top-drt-7``        ``biggar_cbt`` detailed route -135.5   -8.5     -132.8   0        0       426,134 (core)   Runs slice-drt-3 to top-eco-1
``slice-eco-1``      ``cbt_slice``  ECO            stopped  stopped  stopped  n/a      not run 41,966 (core)    Runs slice-drt-3 to top-eco-1
``top-eco-1``        ``biggar_cbt`` ECO            failed   failed   failed   n/a      failed  426,134 (core)   Runs slice-drt-3 to top-eco-1
``signoff-slice-1``  ``cbt_slice``  sign-off       -1,740.8 -1,097   -13.0    109      0       41,966 (core)    Runs slice-drt-3 to top-eco-1
``signoff-top-1``    ``biggar_cbt`` sign-off       -135.5   -10.8    -119.1   0        partial 426,134 (core)   Runs slice-drt-3 to top-eco-1
``flat-timing-2``    both           flat timing    -1,740.8 -8,713   -68.4    n/a      n/a     n/a              Runs slice-drt-3 to top-eco-1
``gatesim-2``        both           gate-level     n/a      n/a      n/a      n/a      n/a     n/a              Runs slice-drt-3 to top-eco-1
``signoff-top-2``    ``biggar_cbt`` sign-off       -135.5   -10.8    -119.1   0        not run 426,134 (core)   Runs slice-place-9 to top-drt-8
``signoff-top-3``    ``biggar_cbt`` sign-off DRC   n/a      n/a      n/a      n/a      stopped 426,134 (core)   Runs slice-place-9 to top-drt-8
``slice-place-9``    ``cbt_slice``  detailed place -293.5   -285.0   +14.0    not run  not run 41,966 (core)    Runs slice-place-9 to top-drt-8
``slice-cts-10``     ``cbt_slice``  clock tree     -358.8   -507.6   +10.5    not run  not run 41,966 (core)    Runs slice-place-9 to top-drt-8
``slice-grt-10``     ``cbt_slice``  global route   failed   failed   failed   130      not run 41,966 (core)    Runs slice-place-9 to top-drt-8
``slice-grt-11``     ``cbt_slice``  global route   -435.5   -559.1   -67.2    130      not run 41,966 (core)    Runs slice-place-9 to top-drt-8
``slice-drt-4``      ``cbt_slice``  detailed route -841.0   -907.2   -13.7    130      2       41,966 (core)    Runs slice-place-9 to top-drt-8
``top-eco-2``        ``biggar_cbt`` ECO            stopped  stopped  +15 est  398      stopped 426,134 (core)   Runs slice-place-9 to top-drt-8
``top-eco-3``        ``biggar_cbt`` ECO            stopped  stopped  stopped  398      stopped 426,134 (core)   Runs slice-place-9 to top-drt-8
``top-eco-4``        ``biggar_cbt`` ECO            failed   failed   failed   0        failed  426,134 (core)   Runs slice-place-9 to top-drt-8
``top-grt-15``       ``biggar_cbt`` global route   stopped  stopped  stopped  0        not run 426,134 (core)   Runs slice-place-9 to top-drt-8
``top-grt-16``       ``biggar_cbt`` global route   -150.5   -13.2    +2.7     0        not run 426,134 (core)   Runs slice-place-9 to top-drt-8
``top-drt-8``        ``biggar_cbt`` detailed route -135.4   -8.7     -19.3    0        0       426,134 (core)   Runs slice-place-9 to top-drt-8
``signoff-top-4``    ``biggar_cbt`` sign-off       -135.4   -11.3    -19.3    0        not run 426,134 (core)   Runs slice-place-9 to top-drt-8
``flat-timing-3``    both           flat timing    +14.6    0        -76.0    n/a      n/a     n/a              Runs slice-place-9 to top-drt-8
``signoff-slice-2``  ``cbt_slice``  sign-off       -841.0   -908.2   -13.7    130      not run 41,966 (core)    Runs slice-place-9 to top-drt-8
``signoff-top-5``    ``biggar_cbt`` sign-off       -134.1   -11.4    -22.4    0        not run 426,134 (core)   Runs slice-place-9 to top-drt-8
``flat-timing-4``    both           flat timing    -840.9   -7,217   +14.9    n/a      n/a     n/a              Runs slice-place-9 to top-drt-8
``flat-timing-5``    both           flat timing    -454.0   -189.3   -39.1    n/a      n/a     n/a              Runs slice-place-9 to top-drt-8
``gatesim-3``        both           gate-level     n/a      n/a      n/a      n/a      n/a     n/a              Runs slice-place-9 to top-drt-8
``flat-timing-6``    both           flat timing    +21.2    0        -50.4    n/a      n/a     n/a              Runs slice-place-9 to top-drt-8
``signoff-slice-3``  ``cbt_slice``  sign-off       -841.0   -908.2   -13.7    130      0       41,966 (core)    Runs signoff-slice-3 to top-drt-9
``signoff-top-6``    ``biggar_cbt`` sign-off       -134.1   -11.4    -22.4    0        stopped 426,134 (core)   Runs signoff-slice-3 to top-drt-9
``signoff-top-7``    ``biggar_cbt`` sign-off       -134.1   -11.4    -22.4    0        0       426,134 (core)   Runs signoff-slice-3 to top-drt-9
``top-cts-12``       ``biggar_cbt`` clock tree     -126.6   -9.3     -127.4   not run  not run 426,134 (core)   Runs signoff-slice-3 to top-drt-9
``top-grt-17``       ``biggar_cbt`` global route   -142.5   -15.4    +4.9     0        not run 426,134 (core)   Runs signoff-slice-3 to top-drt-9
``top-drt-9``        ``biggar_cbt`` detailed route -137.4   -13.7    -5.7     0        0       426,134 (core)   Runs signoff-slice-3 to top-drt-9
``signoff-top-8``    ``biggar_cbt`` sign-off       -140.2   -14.9    -5.7     0        not run 426,134 (core)   Runs signoff-slice-3 to top-drt-9
``flat-timing-7``    both           flat timing    -840.9   -7,217   +14.9    n/a      n/a     n/a              Runs signoff-slice-3 to top-drt-9
``signoff-slice-4``  ``cbt_slice``  sign-off       -841.0   -901.5   -13.7    130      not run 41,966 (core)    Runs signoff-slice-3 to top-drt-9
``rtl-names-1``      ``cbt_slice``  RTL compare    n/a      n/a      n/a      n/a      n/a     41,966 (core)    Runs signoff-slice-3 to top-drt-9
``slice-synth-7``    ``cbt_slice``  synthesis      n/a      n/a      n/a      n/a      n/a     18,136 (synth)   Runs slice-synth-7 to slice-place-15
``slice-place-10``   ``cbt_slice``  detailed place -315.5   -308.9   +14.0    not run  not run 41,966 (core)    Runs slice-synth-7 to slice-place-15
``slice-place-11``   ``cbt_slice``  detailed place -182.6   -127.8   +14.3    not run  not run 41,966 (core)    Runs slice-synth-7 to slice-place-15
``slice-repair-1``   ``cbt_slice``  place repair   -68.9    -2.8     not read not run  not run 41,966 (core)    Runs slice-synth-7 to slice-place-15
``slice-place-12``   ``cbt_slice``  detailed place -207.6   -145.3   +14.3    not run  not run 41,966 (core)    Runs slice-synth-7 to slice-place-15
``slice-repair-2``   ``cbt_slice``  place repair   -132.3   -64.8    not read not run  not run 41,966 (core)    Runs slice-synth-7 to slice-place-15
``top-place-12``     ``biggar_cbt`` detailed place +35.4    0        +15.4    not run  not run 426,134 (core)   Runs slice-synth-7 to slice-place-15
``bench-6``          both           RTL bench      n/a      n/a      n/a      n/a      n/a     n/a              Runs slice-synth-7 to slice-place-15
``slice-synth-8``    ``cbt_slice``  synthesis      n/a      n/a      n/a      n/a      n/a     18,318 (synth)   Runs slice-synth-7 to slice-place-15
``slice-place-13``   ``cbt_slice``  detailed place -198.7   -39.5    +14.1    not run  not run 42,573 (core)    Runs slice-synth-7 to slice-place-15
``slice-repair-3``   ``cbt_slice``  place repair   -122.6   -14.6    not read not run  not run 42,573 (core)    Runs slice-synth-7 to slice-place-15
``slice-place-14``   ``cbt_slice``  detailed place -164.9   -21.6    +14.1    not run  not run 42,573 (core)    Runs slice-synth-7 to slice-place-15
``slice-synth-9``    ``cbt_slice``  synthesis      n/a      n/a      n/a      n/a      n/a     18,328 (synth)   Runs slice-synth-7 to slice-place-15
``slice-place-15``   ``cbt_slice``  detailed place -172.5   -15.9    +13.9    not run  not run 42,573 (core)    Runs slice-synth-7 to slice-place-15
``top-place-13``     ``biggar_cbt`` detailed place +35.4    0        +15.4    not run  not run 426,134 (core)   Runs slice-synth-7 to slice-place-15
``slice-synth-10``   ``cbt_slice``  synthesis      n/a      n/a      n/a      n/a      n/a     18,414 (synth)   Runs slice-synth-10 to slice-place-17
``slice-place-16``   ``cbt_slice``  detailed place -9.1     -0.073   +13.9    not run  not run 42,668 (core)    Runs slice-synth-10 to slice-place-17
``slice-synth-11``   ``cbt_slice``  synthesis      n/a      n/a      n/a      n/a      n/a     18,604 (synth)   Runs slice-synth-10 to slice-place-17
``slice-place-17``   ``cbt_slice``  detailed place -12.7    -0.099   +14.0    not run  not run 43,375 (core)    Runs slice-synth-10 to slice-place-17
``bench-7``          both           RTL bench      n/a      n/a      n/a      n/a      n/a     n/a              Run bench-7
``slice-cts-11``     ``cbt_slice``  clock tree     -228.4   -236.5   -64.7    not run  not run 42,668 (core)    Runs slice-cts-11 to slice-cts-13
``slice-cts-12``     ``cbt_slice``  clock tree     -242.1   -46.6    -64.8    not run  not run 42,573 (core)    Runs slice-cts-11 to slice-cts-13
``slice-cts-13``     ``cbt_slice``  clock tree     -2.5     -0.008   -54.2    not run  not run 43,375 (core)    Runs slice-cts-11 to slice-cts-13
``top-place-14``     ``biggar_cbt`` detailed place -84.2    -0.405   +14.0    not run  not run 438,981 (core)   Runs slice-synth-10 to slice-place-17
``top-place-15``     ``biggar_cbt`` detailed place +0.9     0        +14.0    not run  not run 438,981 (core)   Runs slice-synth-10 to slice-place-17
``slice-place-18``   ``cbt_slice``  detailed place -3.3     -0.015   +14.0    not run  not run 43,375 (core)    Runs slice-synth-10 to slice-place-17
``slice-grt-12``     ``cbt_slice``  global route   not read not read not read 111      not run 43,375 (core)    Runs slice-cts-11 to slice-cts-13
``slice-grt-13``     ``cbt_slice``  global route   -263.3   -36.9    -77.5    111      not run 43,375 (core)    Runs slice-cts-11 to slice-cts-13
``slice-synth-12``   ``cbt_slice``  synthesis      n/a      n/a      n/a      n/a      n/a     18,604 (synth)   Specification, section 5.8
``slice-synth-13``   ``cbt_slice``  synthesis      n/a      n/a      n/a      n/a      n/a     18,804 (synth)   Specification, section 5.8
``rtl-compare-1``    ``cbt_slice``  sign-off rtl   n/a      n/a      n/a      n/a      n/a     n/a              Runs rtl-compare-1 to rtl-compare-3
``rtl-compare-2``    ``cbt_slice``  sign-off rtl   n/a      n/a      n/a      n/a      n/a     n/a              Runs rtl-compare-1 to rtl-compare-3
``rtl-compare-3``    ``cbt_slice``  sign-off rtl   n/a      n/a      n/a      n/a      n/a     n/a              Runs rtl-compare-1 to rtl-compare-3
``slice-place-19``   ``cbt_slice``  detailed place -3.3     -0.012   +14.0    not run  not run 43,375 (core)    Runs slice-place-19 to slice-grt-14
``slice-cts-14``     ``cbt_slice``  clock tree     -0.4     -0.0004  +11.9    not run  not run 43,375 (core)    Runs slice-place-19 to slice-grt-14
``slice-grt-14``     ``cbt_slice``  global route   not read not read not read 34       not run 43,375 (core)    Runs slice-place-19 to slice-grt-14
``signoff-slice-5``  ``cbt_slice``  sign-off size  n/a      n/a      n/a      n/a      n/a     n/a              none
``power-ir-1``       ``cbt_slice``  power, IR      n/a      n/a      n/a      n/a      n/a     n/a              Runs power-ir-1 and power-ir-2
``power-ir-2``       ``biggar_cbt`` power, IR      n/a      n/a      n/a      n/a      n/a     n/a              Runs power-ir-1 and power-ir-2
``bench-8``          both           RTL bench      n/a      n/a      n/a      n/a      n/a     n/a              Runs slice-synth-14 to slice-grt-16
``slice-synth-14``   ``cbt_slice``  synthesis      n/a      n/a      n/a      n/a      n/a     18,558 (synth)   Runs slice-synth-14 to slice-grt-16
``slice-place-20``   ``cbt_slice``  detailed place -2.3     -0.010   +14.2    not run  not run 43,375 (core)    Runs slice-synth-14 to slice-grt-16
``slice-cts-15``     ``cbt_slice``  clock tree     -35.4    -0.039   +14.1    not run  not run 43,375 (core)    Runs slice-synth-14 to slice-grt-16
``slice-place-21``   ``cbt_slice``  detailed place -3.7     -0.018   +13.8    not run  not run 43,375 (core)    Runs slice-synth-14 to slice-grt-16
``slice-cts-16``     ``cbt_slice``  clock tree     -5.2     -0.006   +13.6    not run  not run 43,375 (core)    Runs slice-synth-14 to slice-grt-16
``slice-grt-15``     ``cbt_slice``  global route   not read not read not read 88       not run 43,375 (core)    Runs slice-synth-14 to slice-grt-16
``slice-grt-16``     ``cbt_slice``  global route   -180.6   -30.9    +14.9    0        not run 43,375 (core)    Runs slice-synth-14 to slice-grt-16
``top-place-16``     ``biggar_cbt`` detailed place +33.0    0        +8.5     not run  not run 438,981 (core)   Commit 834c66d message
``top-cts-13``       ``biggar_cbt`` clock tree     +0.8     0        -36.4    not run  not run 438,981 (core)   Commit bc7497d message
``slice-grt-17``     ``cbt_slice``  global route   -12.7    -0.021   +0.4     0        not run 43,375 (core)    Runs slice-grt-17 to top-drt-10
``slice-drt-5``      ``cbt_slice``  detailed route not read not read not read n/a      0       43,375 (core)    Runs slice-grt-17 to top-drt-10
``slice-eco-2``      ``cbt_slice``  ECO            -137.2   -18.0    -6.6     n/a      failed  43,375 (core)    Runs slice-grt-17 to top-drt-10
``slice-eco-3``      ``cbt_slice``  ECO            -137.2   -17.8    +15.0    n/a      stopped 43,375 (core)    Runs slice-grt-17 to top-drt-10
``slice-eco-4``      ``cbt_slice``  ECO            -137.2   -17.8    +15.0    n/a      stopped 43,375 (core)    Runs slice-grt-17 to top-drt-10
``slice-eco-5``      ``cbt_slice``  ECO            -137.2   -17.8    +15.0    n/a      stopped 43,375 (core)    Runs slice-grt-17 to top-drt-10
``bench-9``          both           RTL bench      n/a      n/a      n/a      n/a      n/a     n/a              Design Review, section 1.4
``top-place-17``     ``biggar_cbt`` detailed place +41.2    0        +8.5     not run  not run 438,981 (core)   Runs slice-grt-17 to top-drt-10
``top-cts-14``       ``biggar_cbt`` clock tree     -8.5     -0.009   -81.3    not run  not run 438,981 (core)   Runs slice-grt-17 to top-drt-10
``top-grt-18``       ``biggar_cbt`` global route   not read not read not read 35,840   not run 438,981 (core)   Runs slice-grt-17 to top-drt-10
``top-place-18``     ``biggar_cbt`` detailed place -50.1    -0.050   +8.0     not run  not run 438,981 (core)   Runs slice-grt-17 to top-drt-10
``top-cts-15``       ``biggar_cbt`` clock tree     -6.9     -0.013   -32.2    not run  not run 438,981 (core)   Runs slice-grt-17 to top-drt-10
``top-grt-19``       ``biggar_cbt`` global route   not read not read not read 367      not run 438,981 (core)   Runs slice-grt-17 to top-drt-10
``top-grt-20``       ``biggar_cbt`` global route   -81.8    -0.697   +9.7     0        not run 438,981 (core)   Runs slice-grt-17 to top-drt-10
``top-drt-10``       ``biggar_cbt`` detailed route not read not read not read n/a      0       438,981 (core)   Runs slice-grt-17 to top-drt-10
``top-eco-5``        ``biggar_cbt`` ECO            -59.4    -0.526   +1.9     n/a      0       438,981 (core)   Runs slice-grt-17 to top-drt-10
``flat-timing-8``    both           flat timing    not read not read not read n/a      n/a     n/a              Runs slice-grt-17 to top-drt-10
``flat-timing-9``    both           flat timing    not read not read not read n/a      n/a     n/a              Runs slice-grt-17 to top-drt-10
``flat-timing-10``   both           flat timing    not read not read not read n/a      n/a     n/a              Runs slice-grt-17 to top-drt-10
``flat-timing-11``   both           flat timing    not read not read not read n/a      n/a     n/a              Runs slice-grt-17 to top-drt-10
``bench-10``         both           RTL bench      n/a      n/a      n/a      n/a      n/a     n/a              Runs bench-10 to top-drt-11
``slice-synth-15``   ``cbt_slice``  synthesis      n/a      n/a      n/a      n/a      n/a     18,595 (synth)   Runs bench-10 to top-drt-11
``slice-place-22``   ``cbt_slice``  detailed place -3.6     -0.027   +14.2    not run  not run 43,375 (core)    Runs bench-10 to top-drt-11
``slice-cts-17``     ``cbt_slice``  clock tree     -0.5     -0.001   +9.9     not run  not run 43,375 (core)    Runs bench-10 to top-drt-11
``slice-grt-18``     ``cbt_slice``  global route   not read not read not read 39       not run 43,375 (core)    Runs bench-10 to top-drt-11
``slice-grt-19``     ``cbt_slice``  global route   -504.6   -130.5   not read 39       not run 43,375 (core)    Runs bench-10 to top-drt-11
``slice-synth-16``   ``cbt_slice``  synthesis      n/a      n/a      n/a      n/a      n/a     18,545 (synth)   Runs bench-10 to top-drt-11
``slice-place-23``   ``cbt_slice``  detailed place -4.8     -0.036   +14.2    not run  not run 43,375 (core)    Runs bench-10 to top-drt-11
``top-place-19``     ``biggar_cbt`` detailed place -47.7    -0.582   +8.5     not run  not run 446,914 (core)   Runs bench-10 to top-drt-11
``top-place-20``     ``biggar_cbt`` detailed place -252.5   -0.821   +8.5     not run  not run 446,914 (core)   Runs bench-10 to top-drt-11
``top-place-21``     ``biggar_cbt`` detailed place -121.7   -0.926   +8.5     not run  not run 446,914 (core)   Runs bench-10 to top-drt-11
``top-place-22``     ``biggar_cbt`` detailed place -33.4    -0.036   +8.5     not run  not run 446,914 (core)   Runs bench-10 to top-drt-11
``top-place-23``     ``biggar_cbt`` detailed place -3.2     -0.003   +8.5     not run  not run 446,914 (core)   Runs bench-10 to top-drt-11
``top-cts-16``       ``biggar_cbt`` clock tree     -689.2   -81.3    -492.4   not run  not run 446,914 (core)   Runs bench-10 to top-drt-11
``top-grt-21``       ``biggar_cbt`` global route   not read not read not read 396      not run 446,914 (core)   Runs bench-10 to top-drt-11
``top-cts-17``       ``biggar_cbt`` clock tree     -0.4     -0.000   -168.8   not run  not run 446,914 (core)   Runs bench-10 to top-drt-11
``top-grt-22``       ``biggar_cbt`` global route   -24.2    -0.177   +4.0     0        not run 446,914 (core)   Runs bench-10 to top-drt-11
``top-drt-11``       ``biggar_cbt`` detailed route not read not read not read n/a      0       446,914 (core)   Runs bench-10 to top-drt-11
``bench-11``         both           RTL bench      n/a      n/a      n/a      n/a      n/a     n/a              Runs bench-11 to top-drt-12
``slice-cts-18``     ``cbt_slice``  clock tree     failed   failed   failed   not run  not run 43,375 (core)    Runs bench-11 to top-drt-12
``slice-cts-19``     ``cbt_slice``  clock tree     -1.3     -0.002   +9.2     not run  not run 43,375 (core)    Runs bench-11 to top-drt-12
``slice-grt-20``     ``cbt_slice``  global route   -2,721.7 -955.6   not read 8,926    not run 43,375 (core)    Runs bench-11 to top-drt-12
``slice-grt-21``     ``cbt_slice``  global route   -1,149.8 -230.6   not read 39       not run 43,375 (core)    Runs bench-11 to top-drt-12
``slice-grt-22``     ``cbt_slice``  global route   not read not read not read 21       not run 43,375 (core)    Runs bench-11 to top-drt-12
``slice-grt-23``     ``cbt_slice``  global route   not read not read not read 5        not run 43,375 (core)    Runs bench-11 to top-drt-12
``slice-place-24``   ``cbt_slice``  detailed place -6.8     -0.049   +13.9    not run  not run 43,375 (core)    Runs bench-11 to top-drt-12
``slice-grt-24``     ``cbt_slice``  global route   not read not read not read 0        not run 43,375 (core)    Runs bench-11 to top-drt-12
``slice-place-25``   ``cbt_slice``  detailed place -6.8     -0.049   +13.9    not run  not run 43,375 (core)    Runs bench-11 to top-drt-12
``slice-cts-20``     ``cbt_slice``  clock tree     -4.7     -0.013   +13.9    not run  not run 43,375 (core)    Runs bench-11 to top-drt-12
``slice-grt-25``     ``cbt_slice``  global route   -28.5    -0.341   +11.8    0        not run 43,375 (core)    Runs bench-11 to top-drt-12
``top-eco-6``        ``biggar_cbt`` ECO            -41.9    -0.346   -1.9     n/a      0       446,914 (core)   Runs bench-11 to top-drt-12
``top-place-24``     ``biggar_cbt`` detailed place -1.3     -0.002   +8.5     not run  not run 446,914 (core)   Runs bench-11 to top-drt-12
``top-cts-18``       ``biggar_cbt`` clock tree     -6.3     -0.025   -47.9    not run  not run 446,914 (core)   Runs bench-11 to top-drt-12
``top-grt-23``       ``biggar_cbt`` global route   -36.1    -0.158   +10.5    0        not run 446,914 (core)   Runs bench-11 to top-drt-12
``top-drt-12``       ``biggar_cbt`` detailed route not read not read not read n/a      0       446,914 (core)   Runs bench-11 to top-drt-12
``slice-drt-6``      ``cbt_slice``  detailed route -114.3   -14.635  +3.8     n/a      0       43,375 (core)    Runs slice-drt-6 to top-eco-8
``slice-eco-6``      ``cbt_slice``  ECO            -114.3   -14.635  +15.0    n/a      failed  43,375 (core)    Runs slice-drt-6 to top-eco-8
``slice-eco-7``      ``cbt_slice``  ECO            -109.4   -2.526   -11.2    n/a      0       43,375 (core)    Runs slice-drt-6 to top-eco-8
``top-place-25``     ``biggar_cbt`` detailed place -5.4     -0.008   +8.5     not run  not run 446,914 (core)   Runs slice-drt-6 to top-eco-8
``top-cts-19``       ``biggar_cbt`` clock tree     -18.0    -0.053   -224.8   not run  not run 446,914 (core)   Runs slice-drt-6 to top-eco-8
``top-grt-24``       ``biggar_cbt`` global route   not read not read not read 810      not run 446,914 (core)   Runs slice-drt-6 to top-eco-8
``top-place-26``     ``biggar_cbt`` detailed place -1.8     -0.002   +8.5     not run  not run 446,914 (core)   Runs slice-drt-6 to top-eco-8
``top-cts-20``       ``biggar_cbt`` clock tree     +0.2     0        -38.2    not run  not run 446,914 (core)   Runs slice-drt-6 to top-eco-8
``top-grt-25``       ``biggar_cbt`` global route   -12.9    -0.066   +14.1    0        not run 446,914 (core)   Runs slice-drt-6 to top-eco-8
``top-drt-13``       ``biggar_cbt`` detailed route not read not read not read n/a      0       446,914 (core)   Runs slice-drt-6 to top-eco-8
``top-eco-7``        ``biggar_cbt`` ECO            -66.4    -0.849   -43.2    n/a      stopped 446,914 (core)   Runs slice-drt-6 to top-eco-8
``top-eco-8``        ``biggar_cbt`` ECO            -53.5    not read -11.2    n/a      0       446,914 (core)   Runs slice-drt-6 to top-eco-8
``slice-eco-8``      ``cbt_slice``  ECO            -40.3    -0.469   +5.2     n/a      0       43,375 (core)    Runs slice-eco-8 to signoff-top-9
``top-place-27``     ``biggar_cbt`` detailed place +0.2     0        +8.5     not run  not run 446,914 (core)   Runs slice-eco-8 to signoff-top-9
``top-cts-21``       ``biggar_cbt`` clock tree     +1.9     0        -233.5   not run  not run 446,914 (core)   Runs slice-eco-8 to signoff-top-9
``top-grt-26``       ``biggar_cbt`` global route   -20.1    -0.024   +12.6    0        not run 446,914 (core)   Runs slice-eco-8 to signoff-top-9
``top-drt-14``       ``biggar_cbt`` detailed route not read not read not read n/a      0       446,914 (core)   Runs slice-eco-8 to signoff-top-9
``top-eco-9``        ``biggar_cbt`` ECO            -11.0    -0.042   -7.2     n/a      0       446,914 (core)   Runs slice-eco-8 to signoff-top-9
``signoff-slice-6``  ``cbt_slice``  sign-off       -40.3    -0.477   +5.2     n/a      failed  43,375 (core)    Runs slice-eco-8 to signoff-top-9
``signoff-top-9``    ``biggar_cbt`` sign-off       -29.0    -0.313   -7.2     n/a      not run 446,914 (core)   Runs slice-eco-8 to signoff-top-9
``flat-timing-12``   both           flat timing    -110.6   -15.221  +5.0     n/a      n/a     n/a              Runs slice-eco-8 to signoff-top-9
``flat-timing-13``   both           flat timing    killed   killed   killed   n/a      n/a     n/a              Runs slice-eco-8 to signoff-top-9
``slice-drt-7``      ``cbt_slice``  detailed route -114.3   -14.635  +3.8     n/a      0       43,375 (core)    Runs slice-drt-7 to signoff-top-12
``route-probe-1``    ``cbt_slice``  probe          n/a      n/a      n/a      n/a      15      n/a              Runs slice-drt-7 to signoff-top-12
``deck-probe-1``     ``cbt_slice``  probe          n/a      n/a      n/a      n/a      0       n/a              Runs slice-drt-7 to signoff-top-12
``slice-eco-9``      ``cbt_slice``  ECO            -40.3    -0.469   +5.2     n/a      0       43,375 (core)    Runs slice-drt-7 to signoff-top-12
``spacing-1``        ``cbt_slice``  spacing check  n/a      n/a      n/a      n/a      0       n/a              Runs slice-drt-7 to signoff-top-12
``signoff-slice-7``  ``cbt_slice``  sign-off       -40.3    -0.477   +5.2     n/a      0       43,375 (core)    Runs slice-drt-7 to signoff-top-12
``signoff-slice-8``  ``cbt_slice``  sign-off       n/a      n/a      n/a      n/a      0       n/a              Runs slice-drt-7 to signoff-top-12
``top-place-28``     ``biggar_cbt`` detailed place +0.2     0        +8.5     not run  not run 446,914 (core)   Runs slice-drt-7 to signoff-top-12
``top-cts-22``       ``biggar_cbt`` clock tree     +1.9     0        -233.5   not run  not run 446,914 (core)   Runs slice-drt-7 to signoff-top-12
``top-grt-27``       ``biggar_cbt`` global route   -20.1    -0.024   +12.6    0        not run 446,914 (core)   Runs slice-drt-7 to signoff-top-12
``top-drt-15``       ``biggar_cbt`` detailed route not read not read not read n/a      0       446,914 (core)   Runs slice-drt-7 to signoff-top-12
``top-eco-10``       ``biggar_cbt`` ECO            -11.0    -0.042   -7.2     n/a      0       446,914 (core)   Runs slice-drt-7 to signoff-top-12
``spacing-2``        ``biggar_cbt`` spacing check  n/a      n/a      n/a      n/a      0       n/a              Runs slice-drt-7 to signoff-top-12
``signoff-top-10``   ``biggar_cbt`` sign-off       n/a      n/a      n/a      n/a      not run 446,914 (core)   Runs slice-drt-7 to signoff-top-12
``signoff-top-11``   ``biggar_cbt`` sign-off       -29.0    -0.313   -7.2     n/a      not run 446,914 (core)   Runs slice-drt-7 to signoff-top-12
``signoff-top-12``   ``biggar_cbt`` sign-off       n/a      n/a      n/a      n/a      0       446,914 (core)   Runs slice-drt-7 to signoff-top-12
==================== ============== ============== ======== ======== ======== ======== ======= ================ ====================================

Rows ``slice-drt-7`` to ``spacing-2`` rebuilt both levels by make at 8
threads. Every stage gave the figures of the earlier build of this RTL (runs
``slice-place-25``, ``slice-cts-20``, ``slice-grt-25``, ``slice-drt-6``,
``slice-eco-8`` and ``top-place-27`` to ``top-eco-9``), and the slice's stages
before its detailed route are not listed again. In the rows ``route-probe-1``,
``spacing-1`` and ``spacing-2`` the DRC column counts metal gaps under the
layer's minimum over the whole GDS, in row ``deck-probe-1`` the markers of the
deck's M3 spacing rules at those gaps, and in the sign-off rows the markers
that the command judged. Row ``signoff-slice-8`` ran the DRC alone with
``--seed 1``, and rows ``signoff-top-10`` to ``signoff-top-12`` ran parts of
the command on the top (``--only``), which the record names.

Rows ``top-place-19`` to ``top-place-22`` are of the top on slice views
written from a global placement of the slice of commit 6a95b2d, and the later
top rows on views of run ``slice-cts-17``, at 4 threads up to ``top-drt-11``
and at 3 threads from ``top-eco-6`` on. Rows ``top-place-25`` to
``top-eco-8`` are of the top on views of the global route database of run
``slice-grt-25``, at 5 threads. Rows ``slice-grt-20`` to
``slice-grt-24`` are trial routes outside the stage script, the last two on
placed databases without a tree.
Rows of routed runs give the flow's timing on the extracted SPEF of each
corner, and the top's row ``top-drt-6`` that of its final stage on the slice
of run ``slice-drt-3``. Runs marked ``stopped`` were ended by hand, and their
record says why. Rows ``signoff-top-2`` to ``signoff-top-5``, ``signoff-top-8``,
``signoff-slice-2`` and ``signoff-slice-4`` ran some of the sign-off
command's checks alone (``--only``), which their record names. Row
``signoff-top-6`` was ended by the out-of-memory killer. Row ``signoff-slice-5`` ran the size check
alone on the routed slice of the RTL of commit 740e688, against the new cell
ceiling of 208,000: it passed with 98,786 cells, and its only failure was the
pending row that it made obsolete. Rows ``top-place-16`` and ``top-cts-13``
are of the top on the slice views of run ``slice-cts-13``, at 3 threads; the
tree's hold is before the global route stage's hold repair. Rows
``slice-drt-5`` and ``top-drt-10`` give no timing of their own: the slice's
route is timed on its extraction in row ``slice-eco-2``. The ECO rows
``slice-eco-2`` to ``slice-eco-5`` give the figures before the ECO's route,
with the hold after its repair where one ran. Rows ``top-place-17`` to
``top-eco-5`` are of the top on the slice views of run ``slice-grt-16``, at 4
threads. Rows ``flat-timing-8`` to ``flat-timing-11`` (``func`` and ``shift`` at
the slow and the fast corner) failed their annotation count, and were killed
for memory or stopped before they reported slack.

Run ``slice-gpl-2`` repeats ``slice-gpl-1`` on the RTL after the merge's
compare was shortened and empty leaves were removed ahead of rework steps. It
synthesized to 140,521 cells. Its worst path was not read, and it has no record
of its own. Runs before ``slice-drt-1`` reached no detailed route and have no DRC count.
Row ``slice-drt-2`` gives the sign-off command's figures on the routed slice
with extracted parasitics, its hold at the fast corner.

Runs ``top-place-3`` to ``top-grt-4`` built the top of commit c046f74 in
``build/biggar_cbt`` with 4 threads: placement on slice views of run
``slice-place-3``, then the tree and global route on views of run
``slice-cts-4``. Run ``top-cts-3`` is the first with the clock alignment
(free registers 1,356 to 1,156 ps against 1,129 ps for the slices' registers;
slice offsets -18 to -40 ps at the slow corner). Its worst paths are the
``cmd_data`` inputs (-196 ps), whose port registers sit early in the spread
of the top's registers, and, after placement, the intake's session match into
the acknowledge unit's status entries (-163 ps). Run ``top-grt-4`` ended with
709 overflow, all on two scan-chain hops from the channel between columns 0
and 1 to the hub, whose repeaters the placer had set on the straight line
through ``u_slice_5``. A scratch copy of the stage script with congestion
allowed repeated it; routing,
repair and the antenna check finished, and the stage then stopped in its
report (EST-0005 after the incremental route), so the top has no routed
database in this pass.

Run ``slice-cts-2`` built the slice's clock tree on the database of run
``slice-place-2`` with hold repair only (``CTS_SETUP_REPAIR=0``), in 1,069 s
with 8 threads. It inserted 15,326 hold buffers, most on the SRAM write data
pins, and left hold at -44.9 ps with placement parasitics and the 15 ps hold
margin of the flow. An earlier tree run with setup repair was stopped after 44
minutes, before it finished. Run ``slice-grt-2`` then built the scan enable
tree (640 buffers on 15 nets) and started global routing at 61.3%
utilization. The router did not converge: after two rounds of 20 congestion
iterations it dropped the clock nets' spacing rules and began a third, and it
was stopped there after 93 minutes, so no detailed routing was started. The
top of the same commit on views from this slice's tree (stages as in run
``top-place-2``) was stopped the same way in its first round, after 78
minutes. The slice's rows need more routing room than
the 53% plan gives, at this cell count.

Runs ``slice-grt-1`` and ``top-grt-1`` took the slice of commit 7f19d61 and a
top of commit 469cdcf on that slice's views through the same stages with 8
threads. The slice showed 229,091 overflow before the congestion rounds, 60%
of it on M3 in the middle of the die, almost all on merge nets. The top showed
65,050 before and 46,614 after 20 rounds, all on the horizontal layers along
the spine. Neither run went on to detailed routing.

