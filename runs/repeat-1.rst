repeat-1: which stages repeat, and where
========================================

A clean ``make signoff`` of f70cccd on another machine with 15 cores, cloned
beside the project's folder, passed sign-off, but its detailed route and
everything after it differed from release-7's. Its stage outputs' SHA-256
prefixes are compared below with release-7 (a clean checkout of dc1e744 in a
folder under ``/var/cache``) and release-8 (a clean checkout of 0aa56cc
beside the project's folder) on this machine. No flow input differs between
the three commits.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Stage output
     - other machine
     - release-7
     - release-8
   * - ``1_synth.v``
     - 8f84ab20456295b2
     - 8f84ab20456295b2
     - 8f84ab20456295b2
   * - ``2_floorplan.odb``
     - 63ac1d2da897854d
     - 63ac1d2da897854d
     - 63ac1d2da897854d
   * - ``3_scan.odb``
     - 97a80e3b3c7865e1
     - 97a80e3b3c7865e1
     - 97a80e3b3c7865e1
   * - ``4_1_global.odb``
     - 207ad886b94047df
     - 207ad886b94047df
     - 207ad886b94047df
   * - ``4_place.odb``
     - 282820af934eedc2
     - 282820af934eedc2
     - 282820af934eedc2
   * - ``5_cts.odb``
     - 10862d352b4f9586
     - 38da872a398fe20c
     - 38da872a398fe20c
   * - ``5_1_grt.odb``
     - a1ebd1a1d387ded4
     - b6da8dcfc683d532
     - b6da8dcfc683d532
   * - ``5_route.odb``
     - d12489ef94553da0
     - eb9feee98528b591
     - eb9feee98528b591

The clock tree stage is the first that differs between the machines. On
this machine it repeats byte for byte, and so does the detailed route, whose
passes left 14,571, 2,019, 1,245, 23, 2, 2 and 0 violations in both runs.
The clone's folder therefore does not matter.

The clock tree stage was run once more on release-8's placed database with
the C library's use of FMA and AVX2 masked (``GLIBC_TUNABLES=
glibc.cpu.hwcaps=-AVX2,-FMA``), at the lowest priority beside the detailed
route, so that its threads ran at other relative speeds. It gave
38da872a398fe20c again. Neither the math library's CPU dispatch nor the
threads' timing on this machine changes the stage. This machine is an AMD
EPYC with AVX2 and FMA and without AVX-512. What the other machine's
processor and tool build were is not known here, and the cause of the
difference remains open for release 1.1.
