2166dcc378b199705abae77c31a98ae2af03326aa1e39d16d0b2451f2432ff26  dbf_top.def
