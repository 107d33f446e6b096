Metal revision files
====================

Release 2.4 changes release 2.3 in the metal layers alone (``doc/eco.rst``).
``make eco-sources`` applies the patches below, in order, to a copy of the
sources in ``build/eco2/src``, and the design descriptions name that copy for
the sign-off of both grades.

=====================  ==============================================================
File                   Contents
=====================  ==============================================================
``0_model.patch``      the reference model with ``KEEP_IP_HEADER``
``1_tests.patch``      the testbench and the case generator with the ``CONTROL`` cases
``2_rtl.patch``        the RTL with ``CONTROL`` and the gating of the header write
``design.json``        design description of the patched copy at 1.1 GHz
``design_1200.json``   design description of the patched copy at 1.2 GHz
=====================  ==============================================================

The files below are copies of what the release 2.3 release run wrote
(``runs/029_release_2_3.rst``), kept so that the metal revision starts from
the released base. They are generated, and are not edited by hand.

=====================  ========================================  ==============================
File                   Contents                                  Written by
=====================  ========================================  ==============================
``base_2_3.digest``    digest of the release 2.3 base: cells,    ``make base-digest``
                       M5 to M7 and V4 to V6 shapes, kit views   (``checks/base_digest.py``)
``spares_2_3.rpt``     spare cells by cluster and type, with     ``make spare-report``
                       each cluster's centre                     (``flow/spare_report.py``)
``spares_2_3.tsv``     every spare cell with its place,          ``make spare-report``
                       orientation and state                     (``flow/spare_report.py``)
=====================  ========================================  ==============================
