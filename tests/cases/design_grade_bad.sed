# the 1.2 GHz description with an asynchronous core reset, one field apart from design.json
0,/"sync": true/s//"sync": false/
