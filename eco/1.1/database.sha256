# database.sha256
# Checksum of the 1.1 final DEF (build/eco/1.1/final/prase_ltm.def), written by sha256sum
353a6dabb9fd61f631f093ab35bd56e907b10f32ec52e13b6e4bb8e7654ecb00  final/prase_ltm.def
