# Buffers added by repair have no supply connection until the global rules are applied again.
global_connect
