a345f55245b24b88526a80eeb3c3f50874bcf490f01e309f16f30f8e20c3cb2a  final.def
