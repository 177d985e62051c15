# Murphi models of the replay rules and the context pipeline, run outside CI

MODEL_RUN := sh model/run_murphi.sh

.PHONY: model model-replay model-context-pipe

model: model-replay model-context-pipe

model-replay:
	$(MODEL_RUN) model/murphi/replay.m pass
	$(MODEL_RUN) model/murphi/replay.m fail ABORT_FIRST=false
	$(MODEL_RUN) model/murphi/replay.m fail WRITE_WAITS=false

model-context-pipe:
	$(MODEL_RUN) model/murphi/context_pipe.m pass
	$(MODEL_RUN) model/murphi/context_pipe.m fail READ_FORWARD=false
	$(MODEL_RUN) model/murphi/context_pipe.m fail KEY_FORWARD=false
	$(MODEL_RUN) model/murphi/context_pipe.m fail EVEN_READS=false
