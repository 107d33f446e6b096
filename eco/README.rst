Metal revision files
====================

A metal revision of the released layout (``doc/eco.rst``) starts from the
files below, which the release run of release 3.0 wrote. They are generated,
are copied here from that run's ``build/reports``, and are not edited by hand.

=====================  ========================================  ==============================
File                   Contents                                  Written by
=====================  ========================================  ==============================
``base_3_0.digest``    digest of the release 3.0 base: cells,    ``make base-digest``
                       M5 to M7 and V4 to V6 shapes, kit views   (``checks/base_digest.py``)
``spares_3_0.rpt``     spare cells by cluster and type, with     ``make spare-report``
                       each cluster's centre                     (``flow/spare_report.py``)
``spares_3_0.tsv``     every spare cell with its place,          ``make spare-report``
                       orientation and state                     (``flow/spare_report.py``)
=====================  ========================================  ==============================

A revision adds its patches here as ``*.patch``, applied in the order of
their names, and its design descriptions, named by ``METAL_DESIGN_1100`` and
``METAL_DESIGN_1200`` in the Makefile beside ``METAL_CONFIGS``.
