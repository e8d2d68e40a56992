# base.sha256
# Checksum of the base's final DEF (build/flow/final/prase_ltm.def), written by sha256sum.
# The flow without the mirroring step, at ten threads with address randomisation off;
# runs/release_1.2.rst, section 1, gives the builds that made and matched it.
47b89a7ab78c15a3f39b44feb839f437d77e89d35c768881f7f00702979cd3bc  final/prase_ltm.def
