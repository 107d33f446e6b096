Metal revision files
====================

The files below are copies of what the release 2.3 release run wrote
(``runs/029_release_2_3.rst``), kept so that a metal revision of release 2.3
starts from the released base. They are generated, and are not edited by
hand.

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
