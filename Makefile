include flow/flow.mk
include model/model.mk
