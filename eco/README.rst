Metal revision files
====================

A metal revision of a released layout (``doc/eco.rst``) starts from the
files below. They are generated, are copied here from ``build/reports`` of a
build of the release's sources, and are not edited by hand. Those of
releases 3.3 and 3.2 were written by the working build of the release's
sources and compared with the release run's (release records,
``runs/042_release_3_3.rst`` and ``runs/040_release_3_2.rst``); those of
release 3.0 by its release run. ``METAL_DIGEST`` in the Makefile names the
base that the metal stages rebuild and compare, now release 3.3's. The metal
stages rebuild the base from the checkout's sources, so a revision of an
earlier release runs at that release's commit, where ``METAL_DIGEST`` names
its digest.

=====================  ========================================  ==============================
File                   Contents                                  Written by
=====================  ========================================  ==============================
``base_3_3.digest``    digest of the release 3.3 base: cells,    ``make base-digest``
                       M5 to M7 and V4 to V6 shapes, kit views   (``checks/base_digest.py``)
``spares_3_3.rpt``     spare cells by cluster and type, with     ``make spare-report``
                       each cluster's centre                     (``flow/spare_report.py``)
``spares_3_3.tsv``     every spare cell with its place,          ``make spare-report``
                       orientation and state                     (``flow/spare_report.py``)
``base_3_2.digest``,   the same for release 3.2, whose metal     the release 3.2 working build
``spares_3_2.*``       stages run at commit d99d783
``base_3_0.digest``,   the same for release 3.0, whose metal     the release 3.0 run
``spares_3_0.*``       stages run at commit b21ae13
=====================  ========================================  ==============================

A revision adds its patches here as ``*.patch``, applied in the order of
their names, and its design descriptions, named by ``METAL_DESIGN_1100`` and
``METAL_DESIGN_1200`` in the Makefile beside ``METAL_CONFIGS``.
