8528c48343a524c357858a4cf380f449  final.def
35514a501efa076d5d1f71ae2b827acf  final.v
