# buffers added since the grid was built get their supply pins here
global_connect
