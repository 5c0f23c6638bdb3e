from model.vfe_model import VfeModel
