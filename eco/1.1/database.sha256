# database.sha256
# Checksum of the 1.1 final DEF (build/eco/1.1/final/prase_ltm.def), written by sha256sum.
# The 1.1 ECO on the base of eco/base.sha256; runs/release_1.2.rst, section 3, gives its run.
7b5f311b7d79d0f5991d99d25296c698d602d53bde8ab2ba63d0f436965cb22f  final/prase_ltm.def
