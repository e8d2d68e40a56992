# base.sha256
# Checksum of the base's final DEF (build/flow/final/prase_ltm.def), written by sha256sum
1fd22db5c7854102437d34ece6bbabd4dd0144f026e43f3b19317c8c36bc3d53  final/prase_ltm.def
